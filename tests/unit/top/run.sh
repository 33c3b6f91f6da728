#!/usr/bin/env bash
# ============================================================================
# run.sh: build and run the top-level unit benches
# ============================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
work=$root/build/unit_top
mkdir -p "$work"

# ----------------------------------------------------------------------------
# Run-time models
# ----------------------------------------------------------------------------

# The kit's SRAM model ORs a write into the old word; the copy replaces it
kit_ram=$FLOW_HOME/platforms/asap7/verilog/fakeram7_256x256.v
sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' "$kit_ram" > "$work/fakeram7_256x256.v"
if ! grep -q 'mem\[addr_in\] <= wd_in;' "$work/fakeram7_256x256.v"; then
  echo "run.sh: could not correct $kit_ram" >&2
  exit 1
fi

cat > "$work/ICGx1_ASAP7_75t_R.v" <<'MODEL'
module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
  reg enable_latch;
  always @(CLK or ENA or SE) if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
MODEL

# ----------------------------------------------------------------------------
# Benches
# ----------------------------------------------------------------------------

rtl=$root/rtl
models=("$rtl/common/clock_gate.sv" "$work/ICGx1_ASAP7_75t_R.v")

run_bench() {
  local bench=$1
  shift
  local out=$work/$bench
  rm -rf "$out"
  if ! verilator --binary --timing -j 4 --output-split 0 --output-split-cfuncs 0 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
         --top-module "$bench" -Mdir "$out" -o "$bench" \
         "$@" "$root/tests/unit/top/$bench.sv" > "$work/$bench.build.log" 2>&1; then
    echo "$bench: build failed, see $work/$bench.build.log"
    return 1
  fi
  if ! timeout 300 "$out/$bench" > "$work/$bench.log" 2>&1; then
    echo "$bench: run failed, see $work/$bench.log"
    return 1
  fi
  if ! grep -q '^BENCH PASS$' "$work/$bench.log" || grep -q -E '^(FAIL|BENCH FAIL)' "$work/$bench.log"; then
    echo "$bench: FAIL, see $work/$bench.log"
    return 1
  fi
  echo "$bench: PASS"
}

passed=0
failed=0

record() {
  if "$@"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
}

record run_bench ccs_packer_tb "${models[@]}" "$rtl/common/sram_256x256.sv" "$work/fakeram7_256x256.v" \
  "$rtl/top/ccs_packer.sv" "$rtl/top/ccs_packer_queue.sv" "$rtl/top/ccs_stream_port.sv"

record run_bench ccs_regfile_tb "$rtl/top/ccs_regfile.sv" "$rtl/top/ccs_counters.sv"
record run_bench ccs_dispatcher_tb "${models[@]}" "$rtl/top/ccs_ingress.sv" "$rtl/top/ccs_dispatcher.sv"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
