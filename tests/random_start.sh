#!/bin/bash
# Usage: tests/random_start.sh [SEED ...]   (seeds 1 to 5 by default)
# BENCH_BUILD sets the build folder (build/random_start), BENCH_JOBS the compile jobs (4) and
# BENCH_RTL the RTL folder (rtl).
set -euo pipefail
cd "$(dirname "$0")/.."

build=${BENCH_BUILD:-build/random_start}
kit=${FLOW_HOME:?}/platforms/asap7/verilog/stdcell
period_ns=0.9645
jobs=${BENCH_JOBS:-4}
rtl=${BENCH_RTL:-rtl}
seeds=${*:-1 2 3 4 5}
top=mlse_top_tb
mkdir -p "$build"

# Every flip-flop, memory word and bench variable without an initial value starts from a
# value of its own, drawn at run time from the simulator's seed, so that the first reset
# meets a random state instead of zeros.
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j "$jobs" \
  --x-initial unique --x-assign unique \
  --top-module "$top" --Mdir "$build/$top" -o "$top" \
  "$kit/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" "$kit/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  tb/fakeram_256x64.sv "$rtl"/*.sv \
  tb/mlse_top_if.sv tb/mlse_model_pkg.sv tb/mlse_tb_pkg.sv "tb/$top.sv" > "$build/$top.build.log" 2>&1 || {
  grep -m 20 "%Error" "$build/$top.build.log"
  exit 1
}

failed=0
for seed in $seeds; do
  for run in resets crossing; do
    log="$build/$run.seed$seed.log"
    "$build/$top/$top" "+verilator+seed+$seed" +verilator+rand+reset+2 "+test=$run" "+seed=$seed" \
      "+period_ns=$period_ns" > "$log" 2>&1 || true
    result=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -n 1 || true)
    [ "$result" = "BENCH PASS" ] || failed=$((failed + 1))
    printf '%-9s seed %-3s %s\n' "$run" "$seed" "${result:-no result}"
  done
done

[ "$failed" = 0 ]
