#!/bin/bash
# Usage: tests/bench.sh [RUN ...]   (no argument runs every run of both benches)
# A run named after a map file in tests/cases or tests/cases/study (map50_s1_034) runs map_file on it.
# BENCH_BUILD sets the build folder, build/bench by default, BENCH_JOBS the compile jobs (4),
# BENCH_RTL the RTL folder (rtl), so that a changed copy of the RTL can be run, and BENCH_MODEL
# the reference model (tb/mlse_model_pkg.sv).
set -euo pipefail
cd "$(dirname "$0")/.."

build=${BENCH_BUILD:-build/bench}
kit=${FLOW_HOME:?}/platforms/asap7/verilog/stdcell
period_ns=0.9645
jobs=${BENCH_JOBS:-4}
rtl=${BENCH_RTL:-rtl}
model=${BENCH_MODEL:-tb/mlse_model_pkg.sv}
main_runs="workload rate25 idle modes resets crossing map offsets coefficients rail capacity scan"
map_runs=$(ls tests/cases/*.map tests/cases/study/*.map | xargs -n 1 basename | sed 's/\.map$//' | tr '\n' ' ')
extra_runs="odd50 odd25 long25 capacity25 clean50 noisy50 held_write frame_end25 frame_end50 write_reset_sweep rail_cut_sweep "$map_runs
mkdir -p "$build"

# one Verilator build per bench top
build_bench() {
  local top=$1
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j "$jobs" \
    --top-module "$top" --Mdir "$build/$top" -o "$top" \
    "$kit/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" "$kit/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
    tb/fakeram_256x64.sv "$rtl"/*.sv \
    tb/mlse_top_if.sv "$model" tb/mlse_tb_pkg.sv "tb/$top.sv" > "$build/$top.build.log" 2>&1 || {
    grep -m 20 "%Error" "$build/$top.build.log"
    return 1
  }
}

wanted=${*:-$main_runs $extra_runs}
failed=0
for top in mlse_top_tb mlse_top_extra_tb; do
  runs=$main_runs
  [ "$top" = mlse_top_extra_tb ] && runs=$extra_runs
  selected=""
  for run in $runs; do
    case " $wanted " in *" $run "*) selected="$selected $run" ;; esac
  done
  [ -z "$selected" ] && continue
  build_bench "$top"

  total=0
  for run in $selected; do
    log="$build/$run.log"
    arguments="+test=$run"
    for folder in tests/cases tests/cases/study; do
      [ -f "$folder/$run.map" ] && arguments="+test=map_file +map=$folder/$run.map"
    done
    start=$(date +%s.%N)
    "$build/$top/$top" $arguments "+period_ns=$period_ns" > "$log" 2>&1 || true
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    total=$(echo "$total + $seconds" | bc)
    result=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -n 1 || true)
    [ "$result" = "BENCH PASS" ] || failed=$((failed + 1))
    printf '%-13s %-11s %6.2f s  %s\n' "$run" "${result:-no result}" "$seconds" \
      "$(grep '^FIGURE' "$log" | tr '\n' ' ')"
  done
  printf '%-13s %-11s %6.2f s\n' "$top" "total" "$total"
done

[ "$failed" = 0 ]
