#!/bin/bash
# Usage: tests/map_condition.sh [-r REVISION]
# Legal maps against the reference model, each of which must lose no window and drop none, with the
# faster and with the slower merge: random and stress maps of tests/legal_maps.py in each mode, and
# the map cases of tests/cases and tests/cases/study. MAP_CONDITION_BUILD sets the build folder,
# MAP_CONDITION_MAPS the maps a mode (300), and -r takes the model from a revision (569cb3f for
# release 1.0, which loses windows on the cases).
set -euo pipefail
cd "$(dirname "$0")/.."

revision=()
if [ "${1:-}" = "-r" ]; then
  revision=(-r "$2")
fi
build=${MAP_CONDITION_BUILD:-build/map_condition}
count=${MAP_CONDITION_MAPS:-300}
mkdir -p "$build"
started=$(date +%s)
. tests/check.sh

# random maps, maps at the minimum gap from the stress families, and the cases
for mode in 50 25; do
  tests/legal_maps.py --mode "$mode" --maps "$count" --out "$build/random$mode.txt"
  tests/legal_maps.py --mode "$mode" --maps "$count" --stress --out "$build/stress$mode.txt"
done
cat tests/cases/*.map tests/cases/study/*.map | grep -v "^#" > "$build/cases.txt"

# the model, built once, then every file with both merges side by side
export STUDY_BUILD=$build/study
tests/map_study.sh "${revision[@]}" "$build/cases.txt" > "$build/build.log" 2>&1 || true
study=$STUDY_BUILD/${revision[1]:-work}/mlse_map_study
if ! test -x "$study"; then
  tail -n 20 "$build/build.log"
  exit 1
fi
names="random50 random25 stress50 stress25 cases"
for name in $names; do
  "$study" "+maps=$build/$name.txt" +timing > "$build/$name.fast.log" &
  "$study" "+maps=$build/$name.txt" +timing +slow_merge > "$build/$name.slow.log" &
  wait
done

for name in $names; do
  for merge in fast slow; do
    totals=$(grep "^STUDY total maps" "$build/$name.$merge.log" || echo "no totals")
    echo "$name $merge $totals"
    set -- $totals
    [ "${4:-0}" -gt 0 ] && [ "${10:-1}" = 0 ] && [ "${12:-1}" = 0 ] && result=0 || result=1
    check "$result" "$name loses no window with the $merge merge"
  done
done
for map in $(grep "^STUDY map .* lost [1-9]\|^STUDY map .* dropped [1-9]" "$build"/cases.*.log | awk '{print $3}' | sort -u); do
  echo "cases: map $map loses a window"
done

echo "legal maps took $(($(date +%s) - started)) s"
exit $status
