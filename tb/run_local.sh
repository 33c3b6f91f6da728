#!/usr/bin/env bash
# ============================================================================
# run_local.sh: build the top-level testbench and run its cases
# ============================================================================
# usage: [TB_WORK=DIR] [TB_JOBS=N] [TB_COVERAGE=1] tb/run_local.sh ["CASE ..." | all] [PLUSARG ...]

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
case_name=${1:-trace}
shift || true
work=${TB_WORK:-build/tb_local}
mkdir -p "$work/models"

# ----------------------------------------------------------------------------
# Simulation models
# ----------------------------------------------------------------------------

# The kit's fakeram models OR each write into the old word, so run-time
# copies are made that replace the word.
kit=$FLOW_HOME/platforms/asap7/verilog
for macro in fakeram_256x128 fakeram7_256x34 fakeram7_256x256; do
  sed 's/(wd_in) | (mem\[addr_in\])/wd_in/' "$kit/$macro.v" > "$work/models/$macro.v"
done

cat > "$work/models/ICGx1_ASAP7_75t_R.v" <<'EOF'
module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  reg enable_latch;
  always_latch if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
EOF

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

design=designs/ccs_top.json
[[ -f $design ]] || { echo "run_local: $design is missing"; exit 1; }
mapfile -t rtl < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")
mapfile -t bench < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design")
mapfile -t cases < <(python3 -c 'import json, sys; print("\n".join(run.split("=")[1].split()[0] for run in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$design")

coverage=()
[[ -n ${TB_COVERAGE:-} ]] && coverage=(--coverage-line)

verilator --binary --timing --timescale 1ns/1ps "${coverage[@]}" \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
  --top-module ccs_tb -o bench --Mdir "$work/obj" -j "${TB_JOBS:-4}" -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
  "$work"/models/*.v rtl/macros/fakeram7_128x64.sv "${rtl[@]}" "${bench[@]}" > "$work/build.log" 2>&1 || {
    grep -m 5 '%Error' "$work/build.log" || tail -n 20 "$work/build.log"
    echo "run_local: the bench does not build, see $work/build.log"
    exit 1
  }

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

[[ $case_name == all ]] || read -ra cases <<< "$case_name"
failed=0
for name in "${cases[@]}"; do
  log=$work/run.$name.log
  status=0
  start=$(date +%s.%N)
  "$work/obj/bench" +verilator+seed+1 "+verilator+coverage+file+$work/coverage.$name.dat" \
    "+test=$name" "$@" +period_ns=0.909 > "$log" 2>&1 || status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  grep -E '^(ERROR|FIGURE)' "$log" | head -n 20 || true
  verdict=$(grep -v -E '^(- |FIGURE |\[)|^%Error: .*\$stop|^Aborting' "$log" | grep -v '^$' | tail -n 1)
  printf 'run_local: %-12s %-11s %5.1f s  exit %d  %s\n' "$name" "$verdict" "$seconds" "$status" "$log"
  [[ $status -eq 0 && $verdict == "BENCH PASS" ]] || failed=1
done
exit $failed
