#!/usr/bin/env bash
# ============================================================================
# ci_checks.sh: the checks run on every landing
# ============================================================================

set -u
cd "$(dirname "$0")/.."

jobs=${CI_JOBS:-$(nproc)}
logs=build/ci/steps
rm -rf "${logs}"
mkdir -p "${logs}"

# ----------------------------------------------------------------------------
# Thread shares
# ----------------------------------------------------------------------------

# Lanes run side by side. The short steps take one lane of one core, and
# the other lanes share the remaining cores so that they end at about the
# same time: each core in turn goes to the lane that would otherwise end
# last, by the CPU seconds of its steps. The levels lane runs ccs_top_eco,
# fold_engine_eco and fold_engine, one after the other.
declare -A cpu=(
  [ccs_top]=2850
  [levels]=3310
  [flow]=680
)
declare -A shares
for lane in "${!cpu[@]}"; do
  shares[${lane}]=1
done
spare=$((jobs - 1 - ${#cpu[@]}))
while ((spare > 0)); do
  last=flow
  for lane in "${!cpu[@]}"; do
    ((cpu[${lane}] * shares[${last}] > cpu[${last}] * shares[${lane}])) && last=${lane}
  done
  shares[${last}]=$((shares[${last}] + 1))
  spare=$((spare - 1))
done

# ----------------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------------

order=()
declare -A titles

declare_step() {
  order+=("$1")
  titles[$1]=$2
}

# A step writes its own log, then its exit status, wall time and CPU time.
step() {
  local key=$1
  shift
  local TIMEFORMAT='%R %U %S'
  local status
  { time "$@" > "${logs}/${key}.log" 2>&1; } 2> "${logs}/${key}.time"
  status=$?
  awk -v status="${status}" '{ printf "%d %d %d\n", status, $1 + 0.5, $2 + $3 + 0.5 }' \
    "${logs}/${key}.time" > "${logs}/${key}.status"
}

# signoff prints SIGNOFF PARTIAL on a clean partial run and exits 0
signoff_partial() {
  local log=$1
  local cores=$2
  shift 2
  signoff run "$@" -j "${cores}" 2>&1 | tee "${log}"
  local status=${PIPESTATUS[0]}
  [[ ${status} -eq 0 ]] && grep -q "^SIGNOFF PARTIAL" "${log}"
}

units=()
for script in tests/unit/*/run.sh; do
  units+=("$(basename "$(dirname "${script}")")")
done

declare_step eco_sources "patched RTL and testbench of the late change"
declare_step model "model tests"
for unit in "${units[@]}"; do
  declare_step "unit_${unit}" "unit bench ${unit}"
done
declare_step function_fold_engine "signoff function fold_engine"
declare_step function_fold_engine_eco "signoff function fold_engine_eco"
declare_step function_ccs_top "signoff function ccs_top"
declare_step function_ccs_top_eco "signoff function ccs_top_eco"
declare_step four_state "four-state simulation ccs_top"
declare_step four_state_eco "four-state simulation ccs_top_eco"
declare_step flow_fold_engine "flow fold_engine to global placement, floorplan and scan targets"
declare_step early_fold_engine "signoff early fold_engine"
declare_step synth_ccs_top "synthesis ccs_top"
declare_step early_ccs_top "signoff early ccs_top"
declare_step synth_fold_engine_eco "synthesis fold_engine_eco"
declare_step early_fold_engine_eco "signoff early fold_engine_eco"
declare_step synth_ccs_top_eco "synthesis ccs_top_eco"
declare_step early_ccs_top_eco "signoff early ccs_top_eco"

# ----------------------------------------------------------------------------
# Lanes
# ----------------------------------------------------------------------------

# Every step writes its own folders (build/ci/LEVEL.*, build/ci/eco,
# build/fold_engine, build/ccs_top, build/four_state and the unit benches'
# own), so no two lanes share an output. The late change's patched copy
# under build/eco is written once, before the lanes start, and a lane
# leaves out the steps that read it when that failed.
eco_ready() {
  [[ $(cut -d ' ' -f 1 "${logs}/eco_sources.status") -eq 0 ]]
}

# ccs_top_eco leaves out mutants, whose 3,240 s of CPU would take CI past
# its aim. make signoff runs them.
function_step() {
  local level=$1
  local cores=$2
  local groups=lock,design,bench,coverage,mutants
  [[ ${level} == ccs_top_eco ]] && groups=lock,design,bench,coverage
  step "function_${level}" signoff_partial "build/ci/${level}.function.log" "${cores}" \
    "signoff/${level}.toml" --only "${groups}" --out "build/ci/${level}.function"
}

top_lane() {
  function_step ccs_top "${shares[ccs_top]}"
}

levels_lane() {
  if eco_ready; then
    function_step ccs_top_eco "${shares[levels]}"
    function_step fold_engine_eco "${shares[levels]}"
  fi
  function_step fold_engine "${shares[levels]}"
}

flow_lane() {
  step flow_fold_engine make --no-print-directory ci-flow FLOW_THREADS="${shares[flow]}"
  step early_fold_engine signoff_partial build/ci/fold_engine.early.log "${shares[flow]}" \
    signoff/fold_engine.toml --early build/fold_engine/4_gplace.odb --out build/ci/fold_engine.early
}

# The late change is not placed in CI, so its early runs take the
# synthesized netlists.
short_lane() {
  step synth_ccs_top make --no-print-directory synth-ccs_top
  step early_ccs_top signoff_partial build/ci/ccs_top.early.log 1 \
    signoff/ccs_top.toml --early build/ccs_top/1_synth.v --out build/ci/ccs_top.early
  step four_state make --no-print-directory four-state-ccs_top
  if eco_ready; then
    step synth_ccs_top_eco make --no-print-directory ci-synth-eco-ccs_top
    step early_ccs_top_eco signoff_partial build/ci/ccs_top_eco.early.log 1 \
      signoff/ccs_top_eco.toml --early build/ci/eco/ccs_top/1_synth.v --out build/ci/ccs_top_eco.early
    step synth_fold_engine_eco make --no-print-directory ci-synth-eco-fold_engine
    step early_fold_engine_eco signoff_partial build/ci/fold_engine_eco.early.log 1 \
      signoff/fold_engine_eco.toml --early build/ci/eco/fold_engine/1_synth.v --out build/ci/fold_engine_eco.early
    step four_state_eco make --no-print-directory four-state-ccs_top_eco
  fi
  step model make --no-print-directory model
  for unit in "${units[@]}"; do
    step "unit_${unit}" bash "tests/unit/${unit}/run.sh"
  done
}

share_list=""
for lane in ccs_top levels flow; do
  share_list+=" ${lane} ${shares[${lane}]},"
done
echo "CI on ${jobs} jobs: short steps 1,${share_list%,}"

step eco_sources make --no-print-directory eco-sources

lanes=()
for lane in top_lane levels_lane flow_lane short_lane; do
  "${lane}" &
  lanes+=($!)
done

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

passed=0
failed=0
failures=()

# Each log is printed whole when its step ends, so that lanes never
# interleave. A step that leaves no status (its lane died) fails.
report() {
  local key=$1
  local status=1 seconds=0 cpu=0
  echo "=== ${titles[${key}]}"
  [[ -f ${logs}/${key}.log ]] && cat "${logs}/${key}.log"
  if [[ -f ${logs}/${key}.status ]]; then
    read -r status seconds cpu < "${logs}/${key}.status"
  else
    echo "no result: the step did not finish"
  fi
  if [[ ${status} -eq 0 ]]; then
    passed=$((passed + 1))
    echo "=== ${titles[${key}]}: pass (${seconds} s, ${cpu} s CPU)"
  else
    failed=$((failed + 1))
    failures+=("${titles[${key}]}")
    echo "=== ${titles[${key}]}: FAIL (${seconds} s, ${cpu} s CPU)"
  fi
}

lanes_running() {
  local pid
  for pid in "${lanes[@]}"; do
    kill -0 "${pid}" 2> /dev/null && return 0
  done
  return 1
}

pending=("${order[@]}")
while ((${#pending[@]} > 0)); do
  running=0
  lanes_running && running=1
  left=()
  for key in "${pending[@]}"; do
    if [[ -f ${logs}/${key}.status || ${running} -eq 0 ]]; then
      report "${key}"
    else
      left+=("${key}")
    fi
  done
  pending=("${left[@]}")
  ((${#pending[@]} > 0)) && sleep 5
done
wait

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

echo
printf "%-66s %-6s %7s %7s\n" "step" "result" "wall s" "CPU s"
for key in "${order[@]}"; do
  status=1 seconds=- cpu=-
  [[ -f ${logs}/${key}.status ]] && read -r status seconds cpu < "${logs}/${key}.status"
  result=FAIL
  [[ ${status} -eq 0 ]] && result=pass
  printf "%-66s %-6s %7s %7s\n" "${titles[${key}]}" "${result}" "${seconds}" "${cpu}"
done
echo

for name in "${failures[@]}"; do
  echo "failed: ${name}"
done
echo "${passed} passed, ${failed} failed in ${SECONDS} s on ${jobs} jobs"
[[ ${failed} -eq 0 ]]
