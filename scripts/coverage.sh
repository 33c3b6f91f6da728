#!/usr/bin/env bash
# ============================================================================
# coverage.sh: line and branch coverage of rtl/ over the bench runs
# ============================================================================
# usage: scripts/coverage.sh [RUN ...]

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
work=${COVERAGE_WORK:-build/coverage}
runs=${*:-all}

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

mkdir -p "$work"
rm -f "$work"/coverage.*.dat "$work/uncovered.txt"
TB_WORK=$work TB_JOBS=${TB_JOBS:-2} TB_COVERAGE=1 bash tb/run_local.sh "$runs" || {
  echo "coverage: a run of the bench failed, see $work"
  exit 1
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

shopt -s nullglob
data=("$work"/coverage.*.dat)
if (( ${#data[@]} == 0 )); then
  echo "coverage: the runs wrote no coverage data to $work"
  exit 1
fi
python3 scripts/coverage.py "${data[@]}" --exclusions tests/coverage/exclusions.toml \
  --uncovered "$work/uncovered.txt"
