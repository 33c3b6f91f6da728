# ============================================================================
# kit.tcl: ASAP7 views, corners and parasitics
# ============================================================================

set kit         $::env(FLOW_HOME)/platforms/asap7
set block_name  $::env(BLOCK)
set stage_dir   $::env(STAGE_DIR)
set_thread_count $::env(THREADS)

# Arcs that the FF and SS views of the kit disagree on, and timing groups
# from outputs, which the kit carries on a few cells.
suppress_message STA 1111
suppress_message STA 1212

source flow/$block_name/setup.tcl
source flow/$block_name/route_setup.tcl

# ============================================================================
# Physical views
# ============================================================================

read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $kit/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $synth_macros {
    read_lef $kit/lef/$macro.lef
}
foreach lef $::env(EXTRA_LEFS) {
    read_lef $lef
}

# ============================================================================
# Timing views
# ============================================================================

# SS for setup, FF for hold. The SRAMs ship a typical view only, which
# serves both corners under its larger derate.
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {ss ff}}]
define_corners {*}$corners
foreach corner $corners {
    set tag [string toupper $corner]
    foreach flavour {LVT RVT SLVT} {
        foreach group {AO_%_nldm_211120 OA_%_nldm_211120 SIMPLE_%_nldm_211120 INVBUF_%_nldm_220122} {
            set name [string map [list % ${flavour}_$tag] $group]
            read_liberty -corner $corner $kit/lib/NLDM/asap7sc7p5t_$name.lib.gz
        }
        read_liberty -corner $corner $kit/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_${tag}_nldm_220123.lib
    }
    foreach macro $synth_macros {
        read_liberty -corner $corner $kit/lib/NLDM/$macro.lib
    }
    foreach lib $::env(EXTRA_LIBS_[string toupper $corner]) {
        read_liberty -corner $corner $lib
    }
}

# ============================================================================
# Procedures
# ============================================================================

# Fractional drives are kept out for pin access. SLVT serves setup repair
# alone (use_slvt around repair_timing -setup), never synthesis, the tree
# or hold repair.
proc apply_dont_use {} {
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL* *_SL}
}

proc use_slvt {allowed} {
    if {$allowed} {
        unset_dont_use [get_lib_cells *_SL]
        set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL*}
    } else {
        set_dont_use [get_lib_cells *_SL]
    }
}

# The kit's HB delay cells fall under the fractional drives, and hold
# repair needs far fewer of them than of plain buffers.
proc use_delay_cells {allowed} {
    if {$allowed} {
        unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_L}]
    } else {
        set_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_L}]
    }
}

# The platform estimates clock wires at 51 ohm/um, well above the M5 that
# carries the tree, so clock nets are estimated on M5.
proc set_parasitics {} {
    global kit signal_layers clock_layers
    source $kit/setRC.tcl
    set_wire_rc -clock -layer M5
    set_routing_layers -signal $signal_layers -clock $clock_layers
}

proc read_constraints {sdc} {
    utl::teeStringBegin
    read_sdc $sdc
    set messages [utl::teeStringEnd]
    set misses [regexp -all -line {^\[WARNING STA-[0-9]+\] .* not found\.$} $messages]
    if {$misses > 0} {
        utl::error FLW 1 "$sdc: $misses names match nothing"
    }
}

proc connect_supplies {} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    global_connect
}

proc load_stage {name} {
    global stage_dir
    read_db $stage_dir/$name.odb
}

proc save_stage {name} {
    global stage_dir
    write_db $stage_dir/$name.odb.tmp
    file rename -force $stage_dir/$name.odb.tmp $stage_dir/$name.odb
}
