# ============================================================================
# synth.tcl: Yosys synthesis to ASAP7 cells
# ============================================================================

yosys -import

set block       $::env(BLOCK)
set output      $::env(STAGE_DIR)
set kit         $::env(FLOW_HOME)/platforms/asap7
source flow/$block/setup.tcl
if {[info exists ::env(SYNTH_PARAMETERS)]} {
    set synth_parameters $::env(SYNTH_PARAMETERS)
}

# ============================================================================
# Libraries
# ============================================================================

# ABC reads the logic libraries one by one and merges each into the ones
# before. It refuses a library of only two cell classes on its own, so the
# inverters and buffers come last, where they merge into the rest; read
# first, they were dropped, and ABC's &nf then crashed for want of a
# buffer (status B on this machine's Yosys 0.69).
set cell_libs {}
foreach group {SIMPLE_LVT_SS_nldm_211120 AO_LVT_SS_nldm_211120 OA_LVT_SS_nldm_211120 INVBUF_LVT_SS_nldm_220122} {
    lappend cell_libs $kit/lib/NLDM/asap7sc7p5t_$group.lib.gz
}
set flop_lib    $kit/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set other_libs  [list $kit/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
                      $kit/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz]
set macro_libs  {}
foreach macro $synth_macros {
    lappend macro_libs $kit/lib/NLDM/$macro.lib
}
foreach lib [concat $cell_libs $flop_lib $other_libs $macro_libs] {
    read_liberty -lib $lib
}

# Flops map to DFFHQN only, whose scan twin is SDFH. ABC takes one pattern
# for the fractional drives, because it crashed on the two that the
# platform lists.
set flop_dont_use {}
foreach pattern {DFFHQx4* DFFL* DFFASR* DHL* DLL* SDF* ICG*} {
    lappend flop_dont_use -dont_use $pattern
}
set logic_dont_use {-dont_use *x*p*_ASAP7*}

# ============================================================================
# Elaboration
# ============================================================================

set slang_args [list -D SYNTHESIS --ignore-assertions --top $block]
foreach {name value} $synth_parameters {
    lappend slang_args -G $name=$value
}
foreach module $synth_blackboxes {
    lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $block

# ============================================================================
# Generic synthesis
# ============================================================================

# Register arrays become flops one word each, as the RTL writes them,
# before synthesis can pack their words into wider ones.
yosys proc
memory_collect
memory_map
opt_clean
synth -flatten -noabc -top $block

# Flops are named before any purge, which would hand a register's output
# net to an alias (u_band.flat_scores for the band's scores).
yosys rename -wire -suffix _reg {t:$_*DFF*}
opt -purge

# ============================================================================
# Mapping
# ============================================================================

dfflibmap -liberty $flop_lib {*}$flop_dont_use
opt

set constraints $output/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_L"
puts $file "set_load 3.898"
close $file

set abc_libs {}
foreach lib $cell_libs {
    lappend abc_libs -liberty $lib
}
# Yosys's cache of merged libraries reads each file alone, which again
# drops the inverters and buffers: it is turned off where Yosys has it.
catch {yosys libcache -scl -disable}
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$abc_libs {*}$logic_dont_use \
    -constr $constraints -D $clock_period

# Hardened blocks are instantiated bare, because the placement tools read
# no parameters on an instance.
foreach module $synth_blackboxes {
    set dump [tee -q -s result.string dump t:$module]
    foreach {match name} [regexp -all -inline {parameter \\(\S+)} $dump] {
        setparam -unset $name t:$module
    }
}

setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# ============================================================================
# Reports and netlist
# ============================================================================

set stat_libs {}
foreach lib [concat $cell_libs $flop_lib $other_libs $macro_libs] {
    lappend stat_libs -liberty $lib
}
tee -o $output/synth_check.txt check -assert -mapped
tee -o $output/synth_stat.txt stat {*}$stat_libs
write_verilog -noattr -noexpr -nohex -nodec $output/1_synth.v
