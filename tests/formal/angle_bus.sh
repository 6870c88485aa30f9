#!/usr/bin/env bash
# Usage: tests/formal/angle_bus.sh proof|counterexample OUTDIR WRITE_GAP [MUTANT]
set -u
cd "$(dirname "$0")/../.."

expect=$1
out=$2
gap=$3
mutant=${4:-}
limit=${FORMAL_TIMEOUT:-1200}
name="angle bus, write gap $gap${mutant:+, mutant $mutant}"

# TOOLS
for tool in python3 yosys yosys-abc sby yosys-smtbmc yices-smt2 g++ timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "FORMAL FAIL $name: $tool not found"
    exit 1
  fi
done

# CASE FOLDER
rm -rf "$out"
mkdir -p "$out"
cp rtl/abf_vec_angle.sv rtl/abf_fp24_mul.sv tests/formal/angle_bus.sv "$out/"
if [ -n "$mutant" ]; then
  python3 tests/formal/mutate.py rtl/abf_vec_angle.sv "tests/formal/$mutant.mutant" "$out/abf_vec_angle.sv" || {
    echo "FORMAL FAIL $name: mutation not applied"
    exit 1
  }
fi
sed "s/-G WRITE_GAP=21 /-G WRITE_GAP=$gap /" tests/formal/angle_bus.sby > "$out/angle_bus.sby"
if [ "$(grep -c -- "-G WRITE_GAP=$gap " "$out/angle_bus.sby")" -ne 2 ]; then
  echo "FORMAL FAIL $name: write gap not set in both tasks"
  exit 1
fi

# PROOFS
# Each stage ends as proved, counterexample or error. A timeout, an unknown
# result or a missing trace is an error.
declare -A result
for task in order steps; do
  start=$(date +%s)
  (cd "$out" && timeout "$limit" sby -f angle_bus.sby "$task" > "$task.log" 2>&1)
  code=$?
  seconds=$(( $(date +%s) - start ))
  status=$(cut -d' ' -f1 "$out/angle_bus_$task/status" 2>/dev/null)
  if [ "$code" -eq 124 ]; then
    status=TIMEOUT
  fi
  result[$task]=error
  if [ "$code" -eq 0 ] && [ "$status" = PASS ]; then
    if [ "$task" = order ] && grep -q "engine_0 (abc bmc3) returned PASS" "$out/$task.log"; then
      result[$task]=proved
    fi
    if [ "$task" = steps ] && grep -q "successful proof by k-induction" "$out/$task.log"; then
      result[$task]=proved
    fi
  fi
  if [ "$status" = FAIL ] && ls "$out/angle_bus_$task"/engine_0/*.vcd > /dev/null 2>&1 \
     && grep -Eq "returned FAIL( for basecase)?$" "$out/$task.log"; then
    result[$task]=counterexample
    grep -m 1 "failed assertion" "$out/$task.log"
  fi
  echo "$task: sby exit $code, status ${status:-none}, $seconds s, ${result[$task]}, log $out/$task.log"
done

# MODEL
start=$(date +%s)
result[model]=error
if g++ -O2 -std=c++17 -o "$out/angle_bus_model" tests/formal/angle_bus_model.cpp > "$out/model_build.log" 2>&1; then
  timeout "$limit" "$out/angle_bus_model" --write-gap "$gap" > "$out/model.log" 2>&1
  code=$?
  if [ "$code" -eq 0 ] && grep -q "^NO VIOLATION: write gap $gap," "$out/model.log"; then
    result[model]=proved
  fi
  if [ "$code" -eq 1 ] && grep -q "^VIOLATION:" "$out/model.log"; then
    result[model]=counterexample
  fi
  head -n 1 "$out/model.log"
fi
seconds=$(( $(date +%s) - start ))
echo "model: $seconds s, ${result[model]}, log $out/model.log"

# VERDICT
stages="${result[order]} ${result[steps]} ${result[model]}"
if [ "$expect" = proof ]; then
  if [ "$stages" = "proved proved proved" ]; then
    echo "FORMAL PASS $name: no angle register overwritten, no beat 0 waits past 6 cycles, one grant in every cycle with an eligible beat"
    exit 0
  fi
  echo "FORMAL FAIL $name: no proof ($stages)"
  exit 1
fi
if [ "$expect" = counterexample ]; then
  if [[ " $stages " == *" counterexample "* ]] && [[ " $stages " != *" error "* ]]; then
    echo "FORMAL PASS $name: counterexample found, as expected of a bad input ($stages)"
    exit 0
  fi
  echo "FORMAL FAIL $name: expected a counterexample ($stages)"
  exit 1
fi
echo "FORMAL FAIL $name: unknown expectation $expect"
exit 1
