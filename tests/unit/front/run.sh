#!/usr/bin/env bash
# ============================================================================
# run.sh: front-end unit benches of the fold engine
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${FRONT_BUILD:-$root/build/front}
kit=${FLOW_HOME:?FLOW_HOME must point at the flow installation}/platforms/asap7/verilog
mkdir -p "$work/models"

# The kit's SRAM models OR a write into the old word; the benches need a
# plain overwrite, so corrected copies are made here at run time.
for macro in fakeram7_256x34 fakeram_256x128; do
  sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
    "$kit/$macro.v" > "$work/models/$macro.v"
  grep -q 'mem\[addr_in\] <= wd_in;' "$work/models/$macro.v"
done

# simulation model of the kit's clock gate, a latch on the low phase
cat > "$work/models/icg.v" <<'MODEL'
module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
  reg enable_latch;
  always @(CLK or ENA or SE) if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
MODEL

rtl=$root/rtl
front_files=(
  "$rtl"/engine/fold_front*.sv
  "$rtl/engine/fold_beat_queue.sv"
  "$rtl/engine/fold_adapter_matcher.sv"
  "$rtl"/engine/fold_pass_buffer*.sv
  "$rtl/engine/fold_template_store.sv"
  "$rtl/common/sram_256x34.sv"
  "$rtl/common/sram_128x64.sv"
  "$rtl/macros/fakeram7_128x64.sv"
  "$rtl/common/clock_gate.sv"
  "$work/models/fakeram7_256x34.v"
  "$work/models/icg.v"
)

build() {
  local top=$1
  shift
  mkdir -p "$work/$top"
  verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -j 4 \
    --Mdir "$work/$top/obj_dir" --top-module "$top" -o "$top" "$@" > "$work/$top/build.log" 2>&1 \
    || { echo "FAIL $top: build, see $work/$top/build.log"; exit 1; }
}

passed=0
failed=0

# read_slang, as synthesis uses it, is stricter than Verilator about order
cat > "$work/macro_stubs.sv" <<'STUBS'
(* blackbox *) module fakeram7_256x34 (output [33:0] rd_out, input [7:0] addr_in, input we_in,
  input [33:0] wd_in, input clk, input ce_in); endmodule
(* blackbox *) module fakeram7_128x64 (output [63:0] rd_out, input [6:0] addr_in, input we_in,
  input [63:0] wd_in, input clk, input ce_in); endmodule
(* blackbox *) module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK); endmodule
STUBS
slang_files=(
  "$rtl"/engine/fold_front*.sv
  "$rtl/engine/fold_beat_queue.sv"
  "$rtl/engine/fold_adapter_matcher.sv"
  "$rtl"/engine/fold_pass_buffer*.sv
  "$rtl/engine/fold_template_store.sv"
  "$rtl/common/sram_256x34.sv"
  "$rtl/common/sram_128x64.sv"
  "$rtl/common/clock_gate.sv"
)
if TMPDIR=/tmp yosys -p "read_slang --top fold_front $work/macro_stubs.sv ${slang_files[*]}" \
     > "$work/slang.log" 2>&1; then
  passed=$((passed + 1))
else
  echo "FAIL read_slang of the front end: see $work/slang.log"
  failed=$((failed + 1))
fi
run() {
  local top=$1
  shift
  local log=$work/$top/run$(echo "$*" | tr -c 'a-z0-9\n' '_').log
  if timeout 600 "$work/$top/obj_dir/$top" "$@" > "$log" 2>&1 && grep -q "^PASS $top" "$log"; then
    passed=$((passed + 1))
  else
    echo "FAIL $top $*: see $log"
    failed=$((failed + 1))
  fi
}

build matcher_tb "$root/tests/unit/front/matcher_tb.sv" "$rtl/engine/fold_adapter_matcher.sv" \
  "$rtl/common/clock_gate.sv" "$work/models/icg.v"
run matcher_tb +seed=7
run matcher_tb +seed=99

build front_tb "$root/tests/unit/front/front_tb.sv" "${front_files[@]}"
run front_tb +seed=11 +stress=30
run front_tb +seed=5 +stress=0
run front_tb +seed=77 +stress=60
run front_tb +seed=4242 +stress=50
run front_tb +seed=3 +stress=10
run front_tb +seed=123 +stress=40

engine_files=(
  "$rtl"/engine/*.sv
  "$rtl"/common/*.sv
  "$rtl/macros/fakeram7_128x64.sv"
  "$work/models/fakeram7_256x34.v"
  "$work/models/fakeram_256x128.v"
  "$work/models/icg.v"
)
build engine_tb "$root/tests/unit/front/engine_tb.sv" "${engine_files[@]}"
run engine_tb +seed=3
run engine_tb +seed=17

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
