#!/bin/bash
# Usage: tests/map_study.sh [-r REVISION] MAPS [PLUSARG ...]
# Runs the reference model alone on every map of MAPS (written by tests/legal_maps.py) and prints a
# STUDY line for each map and the totals. -r takes the model from a git revision instead of the
# working tree, ae01398 for the sample buffer of 13 slots. STUDY_BUILD sets the build folder.
set -euo pipefail
cd "$(dirname "$0")/.."

revision=""
if [ "${1:-}" = "-r" ]; then
  revision=$2
  shift 2
fi
maps=${1:?map file}
shift

build=${STUDY_BUILD:-build/map_study}/${revision:-work}
mkdir -p "$build"
model=tb/mlse_model_pkg.sv
defines=""
if [ -n "$revision" ]; then
  model=$build/mlse_model_pkg.sv
  git show "$revision:tb/mlse_model_pkg.sv" > "$model"
  defines=+define+RULE_ONLY
fi

verilator --binary -Wno-fatal -Wno-lint -Wno-style -j "${BENCH_JOBS:-4}" $defines \
  --top-module mlse_map_study --Mdir "$build" -o mlse_map_study \
  tb/mlse_top_if.sv "$model" tb/mlse_tb_pkg.sv tb/mlse_map_study.sv > "$build/build.log" 2>&1 || {
  grep -m 20 "%Error" "$build/build.log"
  exit 1
}
"$build/mlse_map_study" "+maps=$maps" "$@" > "$build/study.log"
cat "$build/study.log"
! grep -q "^STUDY FAIL" "$build/study.log"
