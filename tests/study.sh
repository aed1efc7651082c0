#!/bin/bash
# Usage: tests/study.sh [+OPTION=VALUE ...]
# The lane resources in the reference model. Every map of the study must lose no window at
# the chosen values, with the faster and the slower merge, and each map of
# tests/cases/study/smaller.txt must lose one with the smaller value that its line gives. Options such
# as +windows=3 replace a chosen value and skip the maps of tests/cases/study. STUDY_BUILD sets the build folder (build/study), STUDY_JOBS the runs side by
# side (3). About 6 minutes at 3 jobs, under 1 GB a job.
set -euo pipefail
cd "$(dirname "$0")/.."

build=${STUDY_BUILD:-build/study}
jobs=${STUDY_JOBS:-3}
started=$(date +%s)
. tests/check.sh

# the chosen values
overrides=$#
chosen="+write_back +windows=5 +sets=6 +slots=28 +entries=26 +places=100"
for option in "$@"; do
  name=${option%%=*}
  case " $chosen " in
    *" $name="*) chosen=$(echo "$chosen" | sed "s/$name=[0-9]*/$option/") ;;
    *) chosen="$chosen $option" ;;
  esac
done

# maps of release 1.0 and of this study
rm -rf "$build/maps" "$build/chunks" "$build/logs"
mkdir -p "$build/maps" "$build/chunks" "$build/logs"
for mode in 50 25; do
  tests/legal_maps.py --mode "$mode" --maps 300 --out "$build/maps/release10_random$mode.txt"
  tests/legal_maps.py --mode "$mode" --maps 300 --stress --out "$build/maps/release10_stress$mode.txt"
  for k in 1 3; do
    tests/legal_maps.py --mode "$mode" --dense "$k" --onus 1 --offsets --out "$build/maps/release10_dense${k}_one$mode.txt"
    tests/legal_maps.py --mode "$mode" --dense "$k" --offsets --out "$build/maps/release10_dense${k}_three$mode.txt"
  done
  tests/study_maps.py --mode "$mode" --random 3600 --out "$build/maps/random$mode.txt"
  tests/study_maps.py --mode "$mode" --worst --out "$build/maps/worst$mode.txt"
done
cat tests/cases/*.map > "$build/maps/release10_cases.txt"

# the model, built once
STUDY_BUILD=$build BENCH_JOBS=$jobs tests/map_study.sh tests/cases/review25_three_in_flight.map > "$build/logs/build.log" 2>&1 || {
  if ! test -x "$build/work/mlse_map_study"; then
    tail -n 20 "$build/logs/build.log"
    exit 1
  fi
}
study=$build/work/mlse_map_study

# The simulator never frees a model, so each run takes at most 200 maps.
for file in "$build"/maps/*.txt; do
  awk -v stem="$build/chunks/$(basename "$file" .txt)" '
    /^map / { if (count % 200 == 0) { close(name); name = sprintf("%s.%03d.txt", stem, count / 200) } count++ }
    name != "" && !/^#/ { print > name }' "$file"
done

# Every map at the chosen values with both merges. The random maps are decided with the faster merge,
# the others only timed.
for chunk in "$build"/chunks/*.txt; do
  name=$(basename "$chunk" .txt)
  timing=+timing
  case $name in random*) timing="" ;; esac
  echo "$study +maps=$chunk $timing $chosen > $build/logs/$name.fast.log"
  echo "$study +maps=$chunk +timing +slow_merge $chosen > $build/logs/$name.slow.log"
done | xargs -P "$jobs" -I{} sh -c "{}"

echo "values: $chosen"
for file in "$build"/maps/*.txt; do
  name=$(basename "$file" .txt)
  for merge in fast slow; do
    summary=$(cat "$build"/logs/"$name".[0-9]*."$merge".log | awk '
      /^STUDY FAIL/ { fails++ }
      /^STUDY map [0-9]+ mode / {
        maps++; windows += $9; lost += $11; dropped += $13; if ($11 + $13 > 0) losing++
        bits += $15; errors += $17; doubts += $26; moved += $34
        if ($23 > records[0]) records[0] = $23
        if ($24 > records[1]) records[1] = $24
        if ($28 > flight) flight = $28
        if ($30 > sets) sets = $30
        if ($32 > entries) entries = $32
      }
      END {
        printf "maps %d windows %d losing %d lost %d dropped %d doubts %d moved %d fails %d", maps, windows,
          losing, lost, dropped, doubts, moved, fails
        printf " peaks in_flight %d sets %d entries %d records %d %d", flight, sets, entries, records[0], records[1]
        if (bits) printf " bits %d errors %d", bits, errors
      }')
    echo "$name $merge $summary"
    set -- $summary
    [ "$2" -gt 0 ] && [ "$8" = 0 ] && [ "${10}" = 0 ] && [ "${16}" = 0 ] && result=0 || result=1
    check "$result" "$name loses no window with the $merge merge"
  done
done

# Each kept map loses a window with the smaller value of its line.
if [ "$overrides" = 0 ]; then
  while read -r map setting merge; do
    option=${setting%%=*}
    smaller=$(echo "$chosen" | sed "s/$option=[0-9]*/$setting/")
    [ "$merge" = slow ] && smaller="$smaller +slow_merge"
    log=$build/logs/smaller_$(basename "$map" .map).log
    "$study" "+maps=$map" +timing $smaller > "$log"
    totals=$(grep "^STUDY total maps" "$log" || echo "no totals")
    echo "$(basename "$map") with $setting, $merge merge: $totals"
    set -- $totals
    [ "${10:-0}" -gt 0 ] || [ "${12:-0}" -gt 0 ] && result=0 || result=1
    check "$result" "$(basename "$map") loses a window with $setting"
  done < tests/cases/study/smaller.txt
fi

echo "study took $(($(date +%s) - started)) s"
exit $status
