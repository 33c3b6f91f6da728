#!/usr/bin/env bash
# ============================================================================
# four_state.sh: four-state simulation of ccs_top after each reset
# ============================================================================
# usage: scripts/four_state.sh [ccs_top | ccs_top_eco [SOURCE_ROOT]]

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
name=${1:-ccs_top}
source_root=$(cd "${2:-$root}" && pwd)
work=${FOUR_STATE_WORK:-$root/build/four_state/$name}
mkdir -p "$work/models"
cd "$root"

fail() {
  echo "four_state: $*"
  echo "FOUR-STATE FAIL"
  exit 1
}

# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------

# CI starts from a clean machine, so Icarus comes from Debian's packages here.
if ! command -v iverilog > /dev/null || ! command -v vvp > /dev/null; then
  { apt-get install -y iverilog || { apt-get update && apt-get install -y iverilog; }; } > "$work/apt.log" 2>&1 \
    || fail "iverilog cannot be installed, see $work/apt.log"
fi
command -v yosys > /dev/null || fail "yosys is missing"

# ----------------------------------------------------------------------------
# Models
# ----------------------------------------------------------------------------

# The kit's fakeram models OR each write into the old word and carry specify
# blocks that Icarus rejects, so run-time copies replace the word and drop them.
kit=$FLOW_HOME/platforms/asap7/verilog
for macro in fakeram_256x128 fakeram7_256x34 fakeram7_256x256; do
  [[ -f $kit/$macro.v ]] || fail "$kit/$macro.v is missing"
  sed -e 's/(wd_in) | (mem\[addr_in\])/wd_in/' -e '/^ *specify/,/^ *endspecify/d' "$kit/$macro.v" > "$work/models/$macro.v"
done

cat > "$work/models/ICGx1_ASAP7_75t_R.v" <<'MODEL'
module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  reg enable_latch;
  always @(CLK or ENA or SE) if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
MODEL

cat > "$work/boxes.v" <<'MODEL'
(* blackbox *) module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK); endmodule
(* blackbox *) module fakeram_256x128 (output [127:0] rd_out, input [7:0] addr_in, input we_in, input [127:0] wd_in, input clk, input ce_in); endmodule
(* blackbox *) module fakeram7_256x34 (output [33:0] rd_out, input [7:0] addr_in, input we_in, input [33:0] wd_in, input clk, input ce_in); endmodule
(* blackbox *) module fakeram7_256x256 (output [255:0] rd_out, input [7:0] addr_in, input we_in, input [255:0] wd_in, input clk, input ce_in); endmodule
MODEL

# ----------------------------------------------------------------------------
# Elaboration
# ----------------------------------------------------------------------------

# Icarus cannot read the RTL's casts, so Yosys elaborates it to plain Verilog.
design=$source_root/designs/$name.json
[[ -f $design ]] || fail "$design is missing"
mapfile -t rtl < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")
for file in "${rtl[@]}"; do
  [[ -f $source_root/$file ]] || fail "$file is missing (make eco-rtl writes the patched copy)"
done
(cd "$source_root" && yosys -q -l "$work/yosys.log" -p "
  read_verilog -sv -lib $work/boxes.v
  read_slang --top ccs_top -j 1 --single-unit --compat vcs --ignore-timing --ignore-assertions rtl/macros/fakeram7_128x64.sv ${rtl[*]}
  proc
  opt_clean
  write_verilog -noattr $work/ccs_top.v
") > /dev/null 2>&1 || fail "Yosys cannot elaborate the RTL, see $work/yosys.log"

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

iverilog -g2012 -o "$work/sim.vvp" -s ccs_four_state_tb tb/ccs_four_state_tb.sv "$work/ccs_top.v" \
  "$work"/models/*.v > "$work/iverilog.log" 2>&1 || fail "Icarus cannot build the bench, see $work/iverilog.log"

status=0
timeout 900 vvp -n "$work/sim.vvp" > "$work/sim.log" 2>&1 || status=$?
grep -E '^(ERROR|four_state)' "$work/sim.log" | head -n 30 || true
verdict=$(grep -E '^FOUR-STATE (PASS|FAIL)' "$work/sim.log" | tail -n 1 || true)
[[ $status -eq 0 && $verdict == "FOUR-STATE PASS" ]] || fail "the simulation did not pass (exit $status), see $work/sim.log"
echo "FOUR-STATE PASS"
