#!/bin/bash
# Usage: tests/map_bench.sh MAPS [COUNT]
# Runs the extra bench's map_file run on each of the first COUNT maps (all by default) of a file
# written by tests/legal_maps.py, and prints one line a map and the totals. The bench must have
# been built by tests/bench.sh in the same BENCH_BUILD folder (build/bench by default).
set -euo pipefail
cd "$(dirname "$0")/.."

maps=${1:?map file}
count=${2:-1000000}
build=${BENCH_BUILD:-build/bench}
bench=$build/mlse_top_extra_tb/mlse_top_extra_tb
test -x "$bench" || { echo "no bench in $build, run tests/bench.sh first"; exit 1; }
mkdir -p "$build/maps"
rm -f "$build"/maps/*.map

awk -v folder="$build/maps" -v count="$count" '
  /^map / { number++; if (number > count) exit; name = sprintf("%s/%04d.map", folder, number - 1) }
  name != "" { print > name }
  /^end/ { close(name); name = "" }' "$maps"

passed=0
failed=0
windows=0
lost=0
marked=0
for file in "$build"/maps/*.map; do
  log=${file%.map}.log
  "$bench" +test=map_file "+map=$file" +period_ns=0.9645 > "$log" 2>&1 || true
  summary=$(grep "^BENCH map" "$log" || echo "BENCH map ? no summary")
  if [ "$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)" = "BENCH PASS" ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  echo "$summary, $(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1 || echo 'no result')"
  set -- $(echo "$summary" | sed -n 's/.*: \([0-9]*\) windows, \([0-9]*\) lost by the model, \([0-9]*\) words marked lost.*/\1 \2 \3/p')
  windows=$((windows + ${1:-0}))
  lost=$((lost + ${2:-0}))
  marked=$((marked + ${3:-0}))
done
echo "MAPS $((passed + failed)) passed $passed failed $failed windows $windows lost_by_model $lost words_marked_lost $marked"
[ "$failed" = 0 ]
