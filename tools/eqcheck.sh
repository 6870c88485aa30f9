#!/bin/bash
# Proves a netlist equal to the RTL: writes the reference and the job into a
# real folder, with every input one folder below it, as the checker wants.
set -euo pipefail

top=
netlist=
stages=
file_list=
work=
scan=0
boxes=()
box_libs=()
clocks=()
while [ $# -gt 0 ]; do
  case $1 in
    --top) top=$2; shift 2 ;;
    --netlist) netlist=$2; shift 2 ;;
    --stages) stages=$2; shift 2 ;;
    --files) file_list=$2; shift 2 ;;
    --work) work=$2; shift 2 ;;
    --blackbox) boxes+=("$2"); shift 2 ;;
    --lib) box_libs+=("$(realpath "$2")"); shift 2 ;;
    --clock) clocks+=("$2"); shift 2 ;;
    --scan) scan=1; shift ;;
    *) echo "eqcheck.sh: unknown word $1" >&2; exit 2 ;;
  esac
done
for value in "$top" "$netlist" "$file_list" "$work"; do
  if [ -z "$value" ]; then
    echo "eqcheck.sh: --top, --netlist, --files and --work are needed" >&2
    exit 2
  fi
done

kit=$PDK_ROOT/sky130A/libs.ref
cells_lib=$kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
# Macros and boxes with a Liberty view are library cells on both sides.
macro_libs=(
  "$kit/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib"
  "$kit/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib"
  "${box_libs[@]}"
)

# WORK FOLDER
# The checker refuses paths through a link, so the build link is resolved.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/job.yaml" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

# REFERENCE
ref_options=(--top "$top" --lib "$cells_lib")
for lib in "${macro_libs[@]}"; do
  ref_options+=(--lib "$lib")
done
for box in "${boxes[@]}"; do
  ref_options+=(--blackbox "$box")
done
if [ $scan = 1 ]; then
  ref_options+=(--remove-port scan_out)
fi
mapfile -t sources < "$file_list"
gatesyn ref "${ref_options[@]}" -o "$work/in/ref.v" --findings "$work/in/ref.findings" \
  "${sources[@]}" > "$work/ref.log" 2>&1

# NETLIST
# With scan stitched, the scan outputs leave the comparison: the port becomes
# a plain wire in a copy of the netlist.
if [ $scan = 1 ]; then
  python3 - "$netlist" "$work/in/net.v" "$top" <<'EOF'
import re
import sys

source, target, top = sys.argv[1:]
text = open(source).read()
head = re.search(r"module\s+\\?" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
if head is None:
    sys.exit("eqcheck.sh: module %s not found in %s" % (top, source))
ports = [port.strip() for port in head.group(1).split(",")]
kept = [port for port in ports if port != "scan_out"]
if len(kept) == len(ports):
    sys.exit("eqcheck.sh: %s has no port scan_out" % source)
text = text[:head.start(1)] + ", ".join(kept) + text[head.end(1):]
text, count = re.subn(r"\boutput(\s*\[[^\]]*\])?\s+scan_out\s*;", r"wire\1 scan_out;", text)
if count != 1:
    sys.exit("eqcheck.sh: no single declaration of scan_out in %s" % source)
open(target, "w").write(text)
EOF
else
  cp "$netlist" "$work/in/net.v"
fi
hints=
if [ -n "$stages" ] && [ -d "$stages" ]; then
  cp -r "$stages" "$work/in/stages"
  hints="hints: ['in/stages']"
fi

# JOB
# An unknown value in the RTL may take either value in the netlist, but only
# where the reference findings show one; elsewhere the netlist must agree.
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case)\b' "$work/in/ref.findings"; then
  golden_x=dont_care
fi
quoted_libs="'$cells_lib'"
for lib in "${macro_libs[@]}"; do
  quoted_libs="$quoted_libs, '$lib'"
done
quoted_clocks=
for clock in "${clocks[@]}"; do
  quoted_clocks="${quoted_clocks:+$quoted_clocks, }'$clock'"
done
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo "liberty_files: [$quoted_libs]"
  echo "mode: replace"
  echo "golden_x: $golden_x"
  echo "coarse_cells: true"
  echo "clock: [$quoted_clocks]"
  if [ ${#clocks[@]} -gt 1 ]; then
    echo "control_rule: off"
  fi
  if [ $scan = 1 ]; then
    echo "constants: {scan_en: 0}"
  fi
  if [ -n "$hints" ]; then
    echo "$hints"
  fi
  echo "threads: 4"
  echo "budget_wall_s: 1800"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > "$work/job.yaml"

# PROOF
# Only exit 0 is a proof: 2 means no answer, which fails like a difference.
cd "$work"
set +e
eqcheck --config job.yaml > run.log 2>&1
status=$?
set -e
grep -h "Verdict" run.log || tail -5 run.log
exit $status
