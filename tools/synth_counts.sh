#!/bin/bash
# Cell figures of one synthesis run, from its cell and result reports.
set -euo pipefail
run=$1
top=$2
cells=$run/cells.txt
results=$run/results.txt
for file in "$cells" "$results"; do
  if [ ! -s "$file" ]; then
    echo "synth_counts.sh: $file is missing or empty" >&2
    exit 1
  fi
done

# Macros and boxes are counted apart from the standard cells, and buffers and
# tie cells are left out of the logic figure, as sign-off counts it.
awk -v top="$top" '
  $2 == "-" { next }
  $3 == "cells" && !total_seen { total = $1; total_seen = 1; next }
  NF == 3 && $3 !~ /^sky130_fd_sc_hd__/ { boxes += $1; next }
  $3 ~ /^sky130_fd_sc_hd__/ { standard += $1; area += $2 }
  $3 ~ /^sky130_fd_sc_hd__(buf|clkbuf|dlygate|conb)_/ { spare += $1 }
  $3 ~ /^sky130_fd_sc_hd__(df|sdf|edf)/ { flops += $1 }
  END {
    if (!total_seen || standard + boxes != total) { print "synth_counts.sh: cell totals do not add up" > "/dev/stderr"; exit 1 }
    printf "%s standard_cells %d logic_cells %d buffers_ties %d flops %d macros_boxes %d cell_area_um2 %.0f\n", top, standard, standard - spare, spare, flops, boxes, area
  }' "$cells"
grep -h '^worst slack\|^total negative slack' "$results" | sed "s/^/$top ideal-clock /"
grep -h '^Note: \[FLOW-040\]' "$run/synth.log" | sed "s/^Note: \[FLOW-040\] /$top estimate: /"
