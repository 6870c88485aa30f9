#!/usr/bin/env bash
# Usage: tb/run.sh [top|rotate|all] [plusargs filter]
set -u
cd "$(dirname "$0")/.."

which_bench=${1:-all}
filter=${2:-}
build=${BENCH_BUILD:-build/tb/run}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
srams=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog

# RUNS
# Each entry is one run; the first clock's period is added last, as sign-off does.
top_runs=(
  "+test=workload"
  "+test=mvdr"
  "+test=ecc"
  "+test=core_reset"
  "+test=sample_reset"
  "+test=ring_reset"
  "+test=reset_min +verilator+rand+reset+2 +verilator+seed+5"
  "+test=parked"
  "+test=flush_restart"
  "+test=steer_reset"
  "+test=pll_order"
  "+test=pll_ring_reset"
)
top_period=10
rotate_runs=(
  "+test=latency"
  "+test=mixed +seed=2"
  "+test=ecc +cell=0"
  "+test=arbitration +cell=1"
  "+test=reset +cell=2 +seed=3"
  "+test=range +cell=3 +seed=4"
  "+test=sustained +cell=3"
  "+test=late_beat +cell=3 +seed=6"
)
rotate_period=10

# BUILD
build_bench() {
  local top=$1
  shift
  mkdir -p "$build/$top"
  verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY=#0 -j "${BENCH_JOBS:-2}" --output-split 20000 \
    --top-module "$top" -Mdir "$build/$top" "$@" \
    -v "$cells/primitives.v" -v "$cells/sky130_fd_sc_hd.v" > "$build/$top/build.log" 2>&1
  if [ ! -x "$build/$top/V$top" ]; then
    echo "BUILD FAILED $top, see $build/$top/build.log"
    grep -m 20 "%Error" "$build/$top/build.log"
    return 1
  fi
}

# RUN
failed=0
total=0
run_bench() {
  local top=$1
  local period=$2
  shift 2
  local entry
  for entry in "$@"; do
    if [ -n "$filter" ] && [[ "$entry" != *"$filter"* ]]; then
      continue
    fi
    local name
    name=$(echo "$entry" | sed 's/^+//; s/ +/,/g')
    local log="$build/$top/${name//[^A-Za-z0-9_=,.-]/_}.log"
    local start end seconds last
    start=$(date +%s.%N)
    # shellcheck disable=SC2086
    "$build/$top/V$top" $entry +period_ns=$period > "$log" 2>&1
    end=$(date +%s.%N)
    seconds=$(echo "$end - $start" | bc)
    total=$(echo "$total + $seconds" | bc)
    last=$(grep -v '^- ' "$log" | grep -v '^ *$' | tail -n 1)
    if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error\|Assertion failed" "$log"; then
      printf "PASS  %-8s %-50s %6.1f s\n" "$top" "$name" "$seconds"
    else
      printf "FAIL  %-8s %-50s %6.1f s  %s\n" "$top" "$name" "$seconds" "$log"
      failed=1
    fi
    grep "^FIGURE" "$log" | sed "s/^/      /"
  done
}

if [ "$which_bench" = all ] || [ "$which_bench" = rotate ]; then
  build_bench rotate_cell_tb tb/bench_fp24_pkg.sv tb/rotate_sram_model.sv tb/rotate_cell_tb.sv rtl/*.sv || exit 1
  total=0
  run_bench rotate_cell_tb "$rotate_period" "${rotate_runs[@]}"
  echo "rotate_cell_tb runs: $total s"
fi
if [ "$which_bench" = all ] || [ "$which_bench" = top ]; then
  build_bench celadon_abf_tb -DPLL_PIN_MONITOR tb/celadon_abf_tb.sv rtl/*.sv \
    "$srams/sky130_sram_2kbyte_1rw1r_32x512_8.v" "$srams/sky130_sram_1kbyte_1rw1r_32x256_8.v" || exit 1
  total=0
  run_bench celadon_abf_tb "$top_period" "${top_runs[@]}"
  echo "celadon_abf_tb runs: $total s"
fi
exit $failed
