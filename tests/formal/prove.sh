#!/usr/bin/env bash
# Usage: tests/formal/prove.sh MUTANT proof|counterexample OUTDIR [UNMATCHED...]
set -u
cd "$(dirname "$0")/../.."

mutant=$1
expect=$2
out=$3
shift 3
limit=${FORMAL_TIMEOUT:-1200}

# TOOLS
for tool in python3 yosys sby yosys-smtbmc yices-smt2 timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "FORMAL FAIL $mutant: $tool not found"
    exit 1
  fi
done

# CASE FOLDER
rm -rf "$out"
mkdir -p "$out"
cp rtl/abf_rot_control.sv "$out/gold.sv"
python3 tests/formal/mutate.py rtl/abf_rot_control.sv "tests/formal/$mutant.mutant" "$out/gate.sv" || {
  echo "FORMAL FAIL $mutant: mutation not applied"
  exit 1
}

# An output left unmatched would go unchecked
for name in "$@"; do
  if grep -Eq "^\s*output\b.*\b$name\b" rtl/abf_rot_control.sv; then
    echo "FORMAL FAIL $mutant: $name is an output and must be compared"
    exit 1
  fi
done
printf '%s\n' "$@" > "$out/unmatched.txt"
cp tests/formal/miter.sby tests/formal/proof_top.sv "$out/"

# PROOF
start=$(date +%s)
(cd "$out" && timeout "$limit" sby -f miter.sby > sby.log 2>&1)
code=$?
seconds=$(( $(date +%s) - start ))
status=$(cut -d' ' -f1 "$out/miter/status" 2>/dev/null)
if [ "$code" -eq 124 ]; then
  status=TIMEOUT
fi
echo "$mutant: sby exit $code, status ${status:-none}, $seconds s, log $out/sby.log"

# VERDICT
# A counterexample counts only as a failed assertion in the base case, which
# runs from reset, and with its trace written.
if [ "$expect" = proof ]; then
  if [ "$code" -eq 0 ] && [ "$status" = PASS ] && grep -q "successful proof by k-induction" "$out/sby.log"; then
    echo "FORMAL PASS $mutant: proved equivalent by k-induction"
    exit 0
  fi
  echo "FORMAL FAIL $mutant: no proof"
  exit 1
fi
if [ "$expect" = counterexample ]; then
  if [ "$status" = FAIL ] && [ -s "$out/miter/engine_0/trace.vcd" ] \
     && grep -q "engine_0.basecase: .*Assert failed" "$out/sby.log"; then
    echo "FORMAL PASS $mutant: counterexample found, as expected of a mutant that is not equivalent"
    grep -m 1 "failed assertion" "$out/sby.log"
    exit 0
  fi
  echo "FORMAL FAIL $mutant: expected a counterexample and found none"
  exit 1
fi
echo "FORMAL FAIL $mutant: unknown expectation $expect"
exit 1
