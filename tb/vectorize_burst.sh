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
runs=()
for subbands in 2 3 4 5 6 7 8; do
  for gap in 0 1 2; do
    runs+=("+test=burst +subbands=$subbands +gap=$gap +updates=8 +seed=$((10 * subbands + gap))")
  done
done
for subbands in 2 3 4 5 6 7 8; do
  runs+=("+test=uneven +subbands=$subbands +updates=8 +seed=$((10 * subbands + 3))")
done
runs+=("+test=spread +subbands=8 +pivot_latency=8")
period=10

# BUILD
mkdir -p "$build/$top"
verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY=#0 -j "${BENCH_JOBS:-2}" \
  --top-module "$top" -Mdir "$build/$top" tb/bench_fp24_pkg.sv tb/vectorize_tb.sv rtl/*.sv \
  "$srams/sky130_sram_1kbyte_1rw1r_32x256_8.v" \
  -v "$cells/primitives.v" -v "$cells/sky130_fd_sc_hd.v" > "$build/$top/build.log" 2>&1
if [ ! -x "$build/$top/V$top" ]; then
  echo "BUILD FAILED $top, see $build/$top/build.log"
  grep -m 20 "%Error" "$build/$top/build.log"
  exit 1
fi

# RUN
# The error limit lets a run go on past the RTL's own assertions, so that the bench still prints its table.
failed=0
count=0
for entry in "${runs[@]}"; do
  if [ -n "$filter" ] && [[ "$entry" != *"$filter"* ]]; then
    continue
  fi
  count=$((count + 1))
  name=$(echo "$entry" | sed 's/^+//; s/ +/,/g')
  log="$build/$top/${name//[^A-Za-z0-9_=,.-]/_}.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/$top/V$top" $entry +period_ns=$period +verilator+error+limit+100000 > "$log" 2>&1
  end=$(date +%s.%N)
  seconds=$(echo "$end - $start" | bc)
  last=$(grep -v '^- ' "$log" | grep -v '^ *$' | tail -n 1)
  worst=$(grep "^FIGURE recurrence_worst" "$log" | awk '{print $3}')
  nearby=$(grep "^FIGURE completions_in_two_cycles" "$log" | awk '{print $3}')
  disorder=$(sed -n 's/^beats 0 out of order on the bus: //p' "$log")
  assertions=$(grep -c "%Error\|Assertion failed" "$log")
  rtl_worst=$(grep "%Error.*recurrence of subband" "$log" | grep -o "is [0-9]* cycles" | awk '{print $2}' | sort -n |
    tail -n 1)
  if [ "$last" = "BENCH PASS" ] && [ "$assertions" -eq 0 ] && ! grep -q "BENCH FAIL" "$log"; then
    result=PASS
  else
    result=FAIL
    failed=1
  fi
  printf "%s  %-46s %5.2f s  worst %s, completions within two cycles %s, beats 0 out of order %s" \
    "$result" "$name" "$seconds" "${worst:-none}" "${nearby:-none}" "${disorder:-none}"
  printf ", RTL assertions %s%s\n" "$assertions" "${rtl_worst:+, worst RTL recurrence $rtl_worst}"
  if [ "$result" = FAIL ]; then
    echo "      $log"
    grep -m 3 "^recurrence over the bound" "$log" | sed "s/^/      /"
    grep -m 3 "%Error\|Assertion failed" "$log" | sed "s/^/      /"
    grep -m 3 "^ERROR" "$log" | sed "s/^/      /"
  fi
done
if [ "$count" -eq 0 ]; then
  echo "no run matches $filter"
  exit 1
fi
exit $failed
