#!/bin/sh
# ============================================================================
# synth_summary.sh : cell counts, area, SLVT share and slack of a netlist
# ============================================================================
set -eu
dir=$1

# Counts by kind from the cell report
awk '
  $3 ~ /_ASAP7_75t_/ {
    cells += $1; area += $2
    if ($3 ~ /^(DFF|SDF|ASYNC|DHL|DLL)/) registers += $1
    else if ($3 ~ /^ICG/) gates += $1
    else logic += $1
    if ($3 ~ /_SL$/) slvt += $1
    next
  }
  $3 ~ /^fakeram/ { macros += $1; macro_area += $2; next }
  $3 == "iotlb_slice" { blocks += $1; next }
  END {
    if (cells == 0) { print "synth_summary: no cells in the report" > "/dev/stderr"; exit 1 }
    printf "%-24s %10d\n",   "standard cells",   cells
    printf "%-24s %10d\n",   "  logic",          logic
    printf "%-24s %10d\n",   "  flip-flops",     registers
    printf "%-24s %10d\n",   "  clock gates",    gates
    printf "%-24s %10d\n",   "macros",           macros
    printf "%-24s %10d\n",   "slice instances",  blocks
    printf "%-24s %10.1f\n", "cell area (um2)",  area
    printf "%-24s %10.1f\n", "macro area (um2)", macro_area
    printf "%-24s %10.1f\n", "SLVT share (%)",   100 * slvt / cells
    printf "%-24s %10.0f\n", "core at 46% (um2)", (area + macro_area) / 0.46
  }
' "$dir/cells.txt"

# Worst setup slack, ideal clocks and fan-out wires
grep -m1 '^worst slack' "$dir/results.txt" | awk '{ printf "%-24s %10s\n", "worst slack (ps)", $3 }'

# The tool's own layout estimate, which counts the clock tree and wires
sed -n 's/.*\[FLOW-040\].*; \(the clock of .*\), by an estimate.*/\1/p' "$dir/synth.log" | head -1 \
  | awk '{ printf "%-24s %s\n", "layout estimate", $0 }'
