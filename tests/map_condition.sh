#!/bin/bash
# Usage: tests/map_condition.sh [-r REVISION]
# The map condition of the integration notes against the reference model: random legal maps that
# keep it must lose no window, every map that loses a window must break it, and the review's two
# failing maps and a long run of 513-symbol payloads must break it. MAP_CONDITION_BUILD sets the
# build folder, MAP_CONDITION_MAPS the maps a mode (300), and -r takes the model from a revision.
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
status=0

check() {
  if [ "$1" = 0 ]; then
    echo "PASS $2"
  else
    echo "FAIL $2"
    status=1
  fi
}

# maps that keep the condition, maps at the minimum gap without it, and 40 payloads of 513 symbols
for mode in 50 25; do
  tests/legal_maps.py --mode "$mode" --maps "$count" --stress --condition --out "$build/condition$mode.txt"
  tests/legal_maps.py --mode "$mode" --maps "$count" --stress --out "$build/stress$mode.txt"
  tests/legal_maps.py --mode "$mode" --dense 1 --payloads 40 --out "$build/dense$mode.txt"
done

# the checker alone
result=0
tests/map_condition.py --quiet "$build/condition50.txt" "$build/condition25.txt" || result=$?
check "$result" "every generated map keeps the condition"
for file in tests/cases/review25_three_in_flight.map tests/cases/review50_new_onus.map \
  "$build/dense50.txt" "$build/dense25.txt"; do
  result=0
  tests/map_condition.py "$file" || result=$?
  [ "$result" = 1 ] && result=0 || result=1
  check "$result" "$file breaks the condition"
done

# the model, built once, then on the generated maps side by side
export STUDY_BUILD=$build/study
for file in tests/cases/review25_three_in_flight.map tests/cases/review50_new_onus.map \
  "$build/dense50.txt" "$build/dense25.txt"; do
  tests/map_study.sh "${revision[@]}" "$file" | grep "^STUDY total maps" | sed "s|^|$(basename "$file") |"
done
study=$STUDY_BUILD/${revision[1]:-work}/mlse_map_study
for name in condition50 condition25 stress50 stress25; do
  "$study" "+maps=$build/$name.txt" > "$build/$name.log" &
done
wait

for name in condition50 condition25 stress50 stress25; do
  echo "$name $(grep '^STUDY total maps' "$build/$name.log")"
  result=0
  tests/map_condition.py --study "$build/$name.log" "$build/$name.txt" || result=$?
  check "$result" "no map of $name that keeps the condition loses a window"
done
for name in condition50 condition25; do
  lost=$(awk '/^STUDY total maps/ { print $10 + $12 }' "$build/$name.log")
  [ "${lost:-1}" = 0 ] && result=0 || result=1
  check "$result" "$name loses no window"
done

echo "map condition took $(($(date +%s) - started)) s"
exit $status
