#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/arith/bench
runs=("$@")
if [ ${#runs[@]} -eq 0 ]; then
  runs=(simulator verilator)
fi

mkdir -p "$work"
cd "$work"

# TABLE
# The committed table must be what the generator writes
python3 "$root/model/rsqrt_table.py" --output "$work/abf_rsqrt_table.sv"
if ! cmp -s "$work/abf_rsqrt_table.sv" "$root/rtl/abf_rsqrt_table.sv"; then
  echo "FAIL: rtl/abf_rsqrt_table.sv differs from the output of model/rsqrt_table.py"
  exit 1
fi

# VECTORS
python3 "$root/tests/arith/vectors.py" "$work"

cat > files.f <<EOF
$root/rtl/abf_fp24_mul.sv
$root/rtl/abf_fp24_sum3.sv
$root/rtl/abf_rsqrt_table.sv
$root/rtl/abf_rsqrt.sv
$root/rtl/abf_secded_enc.sv
$root/rtl/abf_secded_dec.sv
$root/tests/arith/tb_arith.sv
EOF

# The bench prints "N passed, M failed" last; a run without that line, or with failures, fails
check_log() {
  local name=$1
  local status=$2
  local summary
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$name.log" | tail -n 1 || true)
  if [ "$status" -ne 0 ] || [ -z "$summary" ] || [ "${summary#* passed, }" != "0 failed" ]; then
    echo "FAIL: $name (exit $status, summary '${summary:-none}'), see $work/$name.log"
    return 1
  fi
  echo "PASS: $name, $summary"
}

result=0
for run in "${runs[@]}"; do
  case $run in
    simulator)
      # The four-state simulator's command line comes from the make include of the tools
      status=0
      command=$(make -s --no-print-directory -C "$root" -f tools/tools.mk \
        --eval 'arith_simulate: ; @echo $(call simulate,tb_arith,files.f,1,)' arith_simulate) || status=$?
      if [ "$status" -ne 0 ] || [ -z "$command" ]; then
        echo "FAIL: no simulator command from tools/tools.mk"
        result=1
        continue
      fi
      $command > simulator.log 2>&1 || status=$?
      check_log simulator "$status" || result=1
      ;;
    verilator)
      status=0
      verilator --binary --timing -j 2 --top-module tb_arith -Mdir verilator -f files.f \
        > verilator_build.log 2>&1 || status=$?
      if [ "$status" -ne 0 ]; then
        echo "FAIL: verilator build (exit $status), see $work/verilator_build.log"
        result=1
        continue
      fi
      ./verilator/Vtb_arith > verilator.log 2>&1 || status=$?
      check_log verilator "$status" || result=1
      ;;
    *)
      echo "FAIL: unknown run $run"
      result=1
      ;;
  esac
done
exit $result
