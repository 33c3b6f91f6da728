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

# The function runs and the flow run side by side, each on a share of the
# cores that ends them at about the same time (CPU time 2,853 s for the top,
# 1,425 s for the partition, 614 s for the flow and its early run, which is
# mostly one thread). The short steps run in two more lanes of about one
# core each and are left out of the shares.
top_jobs=$((jobs / 2))
engine_jobs=$((jobs * 3 / 10))
flow_jobs=$((jobs / 5))
((top_jobs > 0)) || top_jobs=1
((engine_jobs > 0)) || engine_jobs=1
((flow_jobs > 0)) || flow_jobs=1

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

declare_step model "model tests"
for unit in "${units[@]}"; do
  declare_step "unit_${unit}" "unit bench ${unit}"
done
declare_step function_fold_engine "signoff function fold_engine"
declare_step function_ccs_top "signoff function ccs_top"
declare_step four_state "four-state simulation"
declare_step flow_fold_engine "flow fold_engine to global placement, floorplan and scan targets"
declare_step early_fold_engine "signoff early fold_engine"
declare_step synth_ccs_top "synthesis ccs_top"
declare_step early_ccs_top "signoff early ccs_top"

# ----------------------------------------------------------------------------
# Lanes
# ----------------------------------------------------------------------------

# Every lane writes its own folders (build/ci/LEVEL.*, build/fold_engine,
# build/ccs_top, build/four_state and the unit benches' own), so no two
# lanes share an output.
benches_lane() {
  step model make --no-print-directory model
  for unit in "${units[@]}"; do
    step "unit_${unit}" bash "tests/unit/${unit}/run.sh"
  done
}

function_lane() {
  local level=$1
  local cores=$2
  step "function_${level}" signoff_partial "build/ci/${level}.function.log" "${cores}" \
    "signoff/${level}.toml" --only lock,design,bench,coverage,mutants --out "build/ci/${level}.function"
}

flow_lane() {
  step flow_fold_engine make --no-print-directory ci-flow FLOW_THREADS="${flow_jobs}"
  step early_fold_engine signoff_partial build/ci/fold_engine.early.log "${flow_jobs}" \
    signoff/fold_engine.toml --early build/fold_engine/4_gplace.odb --out build/ci/fold_engine.early
}

top_lane() {
  step synth_ccs_top make --no-print-directory synth-ccs_top
  step early_ccs_top signoff_partial build/ci/ccs_top.early.log 2 \
    signoff/ccs_top.toml --early build/ccs_top/1_synth.v --out build/ci/ccs_top.early
  step four_state make --no-print-directory four-state
}

echo "CI on ${jobs} jobs: function ccs_top ${top_jobs}, function fold_engine ${engine_jobs}, flow ${flow_jobs}"

lanes=()
function_lane ccs_top "${top_jobs}" &
lanes+=($!)
function_lane fold_engine "${engine_jobs}" &
lanes+=($!)
flow_lane &
lanes+=($!)
top_lane &
lanes+=($!)
benches_lane &
lanes+=($!)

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
    echo "no result: its lane ended before the step did"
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
