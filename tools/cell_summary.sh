#!/bin/bash
# Cell counts and worst setup slack per clock from a gatesyn log
set -euo pipefail
log=$1

awk '
  /^== cells/ { cells = 1; next }
  /^== / { cells = 0 }
  cells && NF == 3 && $3 ~ /^sky130_/ {
    if ($3 ~ /^sky130_sram_/) { macros += $1; macro_area += $2; next }
    standard += $1; area += $2
    if ($3 ~ /__(buf|clkbuf)_/) buffers += $1
    if ($3 ~ /__conb_/) ties += $1
    if ($3 ~ /__(df|edf|sdf|sedf)/) registers += $1
  }
  END {
    printf "standard cells         %7d  %10.1f um2\n", standard, area
    printf "  without buffers/ties %7d\n", standard - buffers - ties
    printf "  flip-flops           %7d\n", registers
    printf "macros                 %7d  %10.1f um2\n", macros, macro_area
  }' "$log"

awk '
  /^-- to / { clock = $3 }
  clock && /^Endpoint/ { printf "unbuffered setup to %-9s %s\n", clock, $0; clock = "" }
' "$log"

# The estimate with layout buffers, by which gatesyn built the netlist
grep -o 'FLOW-040\] .*' "$log" | cut -d';' -f2- | sed 's/^ */estimate: /'
