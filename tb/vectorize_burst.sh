#!/usr/bin/env bash
# Usage: tb/vectorize_burst.sh [plusargs filter]
set -u
cd "$(dirname "$0")/.."

filter=${1:-}
build=${BENCH_BUILD:-build/tb/vectorize}
top=vectorize_tb
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
srams=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog

# RUNS
runs=(
  "+test=burst +subbands=6"
  "+test=burst +subbands=8"
  "+test=spread +subbands=8 +pivot_latency=10"
)
period=10

# BUILD
mkdir -p "$build/$top"
verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY=#0 -j "${BENCH_JOBS:-2}" \
  --top-module "$top" -Mdir "$build/$top" tb/vectorize_tb.sv rtl/*.sv \
  "$srams/sky130_sram_1kbyte_1rw1r_32x256_8.v" \
  -v "$cells/primitives.v" -v "$cells/sky130_fd_sc_hd.v" > "$build/$top/build.log" 2>&1
if [ ! -x "$build/$top/V$top" ]; then
  echo "BUILD FAILED $top, see $build/$top/build.log"
  grep -m 20 "%Error" "$build/$top/build.log"
  exit 1
fi

# RUN
# The error limit lets a run go on past the RTL's own recurrence assertion, so that the bench still prints its table.
failed=0
for entry in "${runs[@]}"; do
  if [ -n "$filter" ] && [[ "$entry" != *"$filter"* ]]; then
    continue
  fi
  name=$(echo "$entry" | sed 's/^+//; s/ +/,/g')
  log="$build/$top/${name//[^A-Za-z0-9_=,.-]/_}.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/$top/V$top" $entry +period_ns=$period +verilator+error+limit+100000 > "$log" 2>&1
  end=$(date +%s.%N)
  seconds=$(echo "$end - $start" | bc)
  last=$(grep -v '^- ' "$log" | grep -v '^ *$' | tail -n 1)
  assertions=$(grep -c "%Error.*recurrence of subband" "$log")
  rtl_worst=$(grep "%Error.*recurrence of subband" "$log" | grep -o "is [0-9]* cycles" | awk '{print $2}' | sort -n |
    tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error\|Assertion failed" "$log"; then
    printf "PASS  %-45s %6.1f s\n" "$name" "$seconds"
  else
    printf "FAIL  %-45s %6.1f s  %s\n" "$name" "$seconds" "$log"
    failed=1
  fi
  grep "^rows .* complete" "$log" | sed "s/^/      /"
  sed -n '/^subband  loops/,/^FIGURE completions/p' "$log" | sed "s/^/      /"
  echo "      RTL recurrence assertion: $assertions failures, worst ${rtl_worst:-none}"
done
exit $failed
