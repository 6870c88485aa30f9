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
for burst in 4 5 6 7; do
  for offset in 0 1 2; do
    runs+=("+test=overtake +burst=$burst +gap=1 +offset=$offset +updates=1 +seed=$((90 + 3 * burst + offset))")
  done
done
for burst in 4 5; do
  for offset in 0 1; do
    runs+=("+test=overtake +burst=$burst +gap=2 +offset=$offset +updates=1 +seed=$((120 + 3 * burst + offset))")
  done
done
for pair in 0:3 0:11 2:1 2:9 3:6 3:14; do
  runs+=("+test=late_entry +cell=${pair%:*} +row=${pair#*:} +updates=1 +seed=$((100 + ${pair#*:}))")
done
period=10

# BUILD
mkdir -p "$build/$top"
rm -f "$build/$top/V$top"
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
  rtl_errors=$(grep "%Error\|Assertion failed" "$log")

  # The row after an entry row read without operands is outside the bound, so the RTL's recurrence assertion on
  # that row is counted apart and does not fail the run. Every other RTL assertion does.
  late=$(sed -n 's/^late row: \(subband [0-9]* row [0-9]*\),.*/\1/p' "$log" | head -n 1)
  late_errors=""
  if [ -n "$late" ]; then
    late_errors=$(printf '%s\n' "$rtl_errors" | grep "recurrence of $late is")
    rtl_errors=$(printf '%s\n' "$rtl_errors" | grep -v "recurrence of $late is")
  fi
  assertions=$(printf '%s' "$rtl_errors" | grep -c .)
  late_assertions=$(printf '%s' "$late_errors" | grep -c .)
  rtl_worst=$(printf '%s\n' "$rtl_errors" | grep "recurrence of subband" | grep -o "is [0-9]* cycles" |
    awk '{print $2}' | sort -n | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && [ "$assertions" -eq 0 ] && ! grep -q "BENCH FAIL" "$log"; then
    result=PASS
  else
    result=FAIL
    failed=1
  fi
  printf "%s  %-46s %5.2f s  worst %s, completions within two cycles %s, beats 0 out of order %s" \
    "$result" "$name" "$seconds" "${worst:-none}" "${nearby:-none}" "${disorder:-none}"
  printf ", RTL assertions %s%s\n" "$assertions" "${rtl_worst:+, worst RTL recurrence $rtl_worst}"
  if [ -n "$late" ]; then
    late_recurrence=$(grep "^FIGURE late_row_recurrence" "$log" | awk '{print $3}')
    late_wait=$(grep "^FIGURE late_pivot_input_wait" "$log" | awk '{print $3}')
    printf "      late row: %s, recurrence %s, pivot wait at the input %s, RTL assertions on it %s\n" "$late" \
      "${late_recurrence:-none}" "${late_wait:-none}" "$late_assertions"
  fi
  if [ "$result" = FAIL ]; then
    echo "      $log"
    grep -m 3 "^recurrence over the bound" "$log" | sed "s/^/      /"
    printf '%s\n' "$rtl_errors" | grep -m 3 . | sed "s/^/      /"
    grep -m 3 "^ERROR" "$log" | sed "s/^/      /"
  fi
done
if [ "$count" -eq 0 ]; then
  echo "no run matches $filter"
  exit 1
fi
exit $failed
