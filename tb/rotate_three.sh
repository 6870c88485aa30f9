#!/usr/bin/env bash
# Usage: SIMULATE='COMMAND' tb/rotate_three.sh RTL_DIR OUT_DIR pass|fail
set -u
cd "$(dirname "$0")/.."

rtl=$1
out=$2
expect=$3
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
if [ -z "${SIMULATE:-}" ]; then
  echo "SIMULATE is not set"
  exit 1
fi
case $expect in
  pass | fail) ;;
  *) echo "expected pass or fail, not $expect"; exit 1 ;;
esac

# RUNS
runs=(
  "+test=latency"
  "+test=mixed +seed=2"
  "+test=ecc +cell=0"
  "+test=arbitration +cell=1"
  "+test=reset +cell=2 +seed=3"
  "+test=range +cell=3 +seed=4"
  "+test=sustained +cell=3"
  "+test=late_beat +cell=3 +seed=6"
)
period=10

# FILE LIST
# SIMULATE names OUT_DIR/files.f as its file list.
rm -rf "$out"
mkdir -p "$out"
if [ ! -f "$rtl/rotate_cell.sv" ]; then
  echo "no rotate_cell.sv in $rtl"
  exit 1
fi
{
  echo tb/bench_fp24_pkg.sv
  echo tb/rotate_sram_model.sv
  echo tb/rotate_cell_tb.sv
  ls "$rtl"/*.sv
  echo "-v $cells/primitives.v"
  echo "-v $cells/sky130_fd_sc_hd.v"
} > "$out/files.f"

# RUN
passed=0
failed=0
broken=0
for entry in "${runs[@]}"; do
  name=$(echo "$entry" | sed 's/^+//; s/ +/,/g')
  log="$out/${name//[^A-Za-z0-9_=,.-]/_}.log"
  # shellcheck disable=SC2086
  $SIMULATE $entry +period_ns=$period > "$log" 2>&1
  status=$?
  last=$(grep -v '^ *$' "$log" | grep -v '^[^ ]*: warning:' | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "^ERROR\|BENCH FAIL" "$log"; then
    verdict=PASS
    passed=$((passed + 1))
  elif grep -q "^BENCH FAIL: [0-9]* errors" "$log" && grep -q "^ERROR" "$log"; then
    verdict=FAIL
    failed=$((failed + 1))
  else
    verdict=BROKEN
    broken=$((broken + 1))
  fi
  printf "%-7s %-40s exit %d  %s\n" "$verdict" "$name" "$status" "$log"
  if [ $verdict = FAIL ]; then
    grep -m 2 "^ERROR" "$log" | cut -c 1-160 | sed 's/^/        /'
  fi
  grep "^FIGURE\|^sustained:" "$log" | sed 's/^/        /'
done

# VERDICT
# A run that ends without the bench's own verdict counts against both
# expectations, so that a crash or a time-out never passes for a caught fault.
echo "runs: $passed passed, $failed failed, $broken without a verdict"
if [ $broken -ne 0 ]; then
  exit 1
fi
if [ "$expect" = pass ] && [ $failed -ne 0 ]; then
  exit 1
fi
if [ "$expect" = fail ] && [ $failed -eq 0 ]; then
  echo "the bench passed every run on the faulty RTL in $rtl"
  exit 1
fi
exit 0
