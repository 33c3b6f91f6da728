#!/usr/bin/env bash
# ============================================================================
# ci_checks.sh: the checks run on every landing
# ============================================================================

set -u
cd "$(dirname "$0")/.."

jobs=${CI_JOBS:-8}
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== ${name}"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== ${name}: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("${name}")
    echo "=== ${name}: FAIL ($((SECONDS - start)) s)"
  fi
}

# signoff prints SIGNOFF PARTIAL on a clean partial run and exits 0
signoff_partial() {
  local log=$1
  shift
  signoff run "$@" -j "${jobs}" 2>&1 | tee "${log}"
  local status=${PIPESTATUS[0]}
  [[ ${status} -eq 0 ]] && grep -q "^SIGNOFF PARTIAL" "${log}"
}

mkdir -p build/ci

# ----------------------------------------------------------------------------
# Model and unit benches
# ----------------------------------------------------------------------------

step "model tests" make --no-print-directory model
for script in tests/unit/*/run.sh; do
  step "unit bench $(basename "$(dirname "${script}")")" bash "${script}"
done

# ----------------------------------------------------------------------------
# Function: lock, design, bench, coverage and mutants at each level
# ----------------------------------------------------------------------------

for level in fold_engine ccs_top; do
  step "signoff function ${level}" signoff_partial "build/ci/${level}.function.log" \
    "signoff/${level}.toml" --only lock,design,bench,coverage,mutants --out "build/ci/${level}.function"
done

step "four-state simulation" make --no-print-directory four-state

# ----------------------------------------------------------------------------
# Flow through global placement, floorplan targets, early sign-off
# ----------------------------------------------------------------------------

step "flow fold_engine to global placement, floorplan and scan targets" make --no-print-directory ci-flow
step "signoff early fold_engine" signoff_partial build/ci/fold_engine.early.log \
  signoff/fold_engine.toml --early build/fold_engine/4_gplace.odb --out build/ci/fold_engine.early
step "synthesis ccs_top" make --no-print-directory synth-ccs_top
step "signoff early ccs_top" signoff_partial build/ci/ccs_top.early.log \
  signoff/ccs_top.toml --early build/ccs_top/1_synth.v --out build/ci/ccs_top.early

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

for name in "${failures[@]}"; do
  echo "failed: ${name}"
done
echo "${passed} passed, ${failed} failed"
[[ ${failed} -eq 0 ]]
