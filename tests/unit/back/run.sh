#!/bin/bash
# ============================================================================
# run.sh: back-end unit benches
# ============================================================================
set -u
cd "$(dirname "$0")/../../.."
root=$PWD
work=$root/build/unit/back
sim=$work/sim
mkdir -p $sim
failures=0
passes=0

# Run-time models: the kit's SRAM models OR each write into the old word, so
# a copy that replaces the word is made here, with the clock gate's model.
kit=$FLOW_HOME/platforms/asap7/verilog
for macro in fakeram_256x128; do
  sed -e 's/(wd_in) | (mem\[addr_in\])/wd_in/' -e '/specify/,/endspecify/d' $kit/$macro.v > $sim/$macro.v
  grep -q "mem\[addr_in\] <= wd_in" $sim/$macro.v || { echo "cannot correct $macro"; exit 1; }
done
cat > $sim/ICGx1_ASAP7_75t_R.v <<'MODEL'
/* verilator lint_off LATCH */
module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
  reg enable_latch;
  always @(CLK or ENA or SE) if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
MODEL
models="$sim/fakeram_256x128.v $sim/ICGx1_ASAP7_75t_R.v"

build() {
  local name=$1 top=$2 width=$3; shift 3
  local parameters=""
  [ -n "$width" ] && parameters="-GBAND_W=$width"
  verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module $top $parameters \
    -Mdir $work/$name "$@" $models > $work/$name.build.log 2>&1 || { echo "$name: build FAIL"; failures=$((failures + 1)); return 1; }
}

check() {
  local name=$1; shift
  if timeout 600 "$@" > $work/$name.log 2>&1 && grep -q "PASS" $work/$name.log && ! grep -q "Assertion failed" $work/$name.log; then
    passes=$((passes + 1))
  else
    echo "$name: FAIL (see $work/$name.log)"
    grep -m5 "MISMATCH\|TIMEOUT\|ERROR" $work/$name.log
    failures=$((failures + 1))
  fi
}

# band
band_files="tests/unit/back/band_tb.sv rtl/engine/fold_band.sv rtl/engine/fold_band_cell.sv rtl/engine/fold_band_minimum.sv rtl/common/clock_gate.sv rtl/common/sram_256x128.sv"
for width in 56 48; do
  if build band$width band_tb $width $band_files; then
    for seed in 1 2 3; do
      python3 tests/unit/back/band_golden.py $work/band$width-$seed --width $width --seed $seed > /dev/null
      for stall in 0 40; do
        check band$width-seed$seed-stall$stall $work/band$width/Vband_tb +dir=$work/band$width-$seed +stall=$stall
      done
    done
  fi
done

# band and walker
walker_files="tests/unit/back/walker_tb.sv rtl/engine/fold_band.sv rtl/engine/fold_band_cell.sv rtl/engine/fold_band_minimum.sv rtl/engine/fold_walker.sv rtl/common/clock_gate.sv rtl/common/sram_256x128.sv"
for width in 56 48; do
  if build walker$width walker_tb $width $walker_files; then
    for seed in 1 2 3; do
      for stall in 0 40; do
        check walker$width-seed$seed-stall$stall $work/walker$width/Vwalker_tb +dir=$work/band$width-$seed +stall=$stall
      done
    done
  fi
done

# accumulator
accumulator_files="tests/unit/back/accumulator_tb.sv rtl/engine/fold_accumulator.sv rtl/engine/fold_accumulator_update.sv rtl/common/clock_gate.sv rtl/common/sram_256x128.sv"
if build accumulator accumulator_tb "" $accumulator_files; then
  for seed in 1 2 3; do
    for stall in 0 30; do
      check accumulator-seed$seed-stall$stall $work/accumulator/Vaccumulator_tb +seed=$seed +stall=$stall
    done
  done
fi

# accumulator and emitter
emitter_files="tests/unit/back/emitter_tb.sv rtl/engine/fold_accumulator.sv rtl/engine/fold_accumulator_update.sv rtl/engine/fold_emitter.sv rtl/engine/fold_emitter_lane.sv rtl/common/clock_gate.sv rtl/common/sram_256x128.sv"
if build emitter emitter_tb "" $emitter_files; then
  for seed in 1 2 3; do
    for stall in 0 40; do
      check emitter-seed$seed-stall$stall $work/emitter/Vemitter_tb +seed=$seed +stall=$stall
    done
  done
fi

# four-state reset check (Icarus)
reset_files="tests/unit/back/reset_tb.sv rtl/engine/fold_band.sv rtl/engine/fold_band_cell.sv rtl/engine/fold_band_minimum.sv rtl/engine/fold_walker.sv rtl/engine/fold_accumulator.sv rtl/engine/fold_accumulator_update.sv rtl/engine/fold_emitter.sv rtl/engine/fold_emitter_lane.sv rtl/common/clock_gate.sv rtl/common/sram_256x128.sv"
if iverilog -g2012 -o $work/reset.vvp $reset_files $models > $work/reset.build.log 2>&1; then
  check reset vvp $work/reset.vvp
else
  echo "reset: build FAIL (see $work/reset.build.log)"
  failures=$((failures + 1))
fi

echo "back-end unit benches: $passes passed, $failures failed"
[ $failures -eq 0 ]
