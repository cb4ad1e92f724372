#!/usr/bin/env bash
# ============================================================================
# count_cells.sh
# Cell counts of the synthesized netlist
# ============================================================================
# count_cells.sh SYNTH_STAT
# ABC's buffers are removed at the floorplan, so logic cells are counted
# without them, and without the SRAM macros.
set -euo pipefail

awk '
  $2 ~ /^[0-9.E+-]+$/ && $3 ~ /^(sg13g2_|RM_IHPSG13_)/ {
    total += $1
    if ($3 ~ /^sg13g2_buf_/)       buffers += $1
    else if ($3 ~ /^RM_IHPSG13_/)  macros += $1
    else if ($3 ~ /^sg13g2_(dfrbp|dfrbpq|sdfrbp|sdfrbpq|sdfbbp)_/) flops += $1
    else if ($3 ~ /^sg13g2_slgcp_/) gates += $1
  }
  END {
    if (total == 0) { print "no cells in the statistics"; exit 1 }
    printf "%-28s %8d\n", "cells", total
    printf "%-28s %8d\n", "buffers", buffers
    printf "%-28s %8d\n", "macros", macros
    printf "%-28s %8d\n", "logic cells without buffers", total - buffers - macros
    printf "%-28s %8d\n", "flip-flops", flops
    printf "%-28s %8d\n", "clock gates", gates
  }
' "$1"
