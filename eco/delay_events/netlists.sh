#!/usr/bin/env bash
# ============================================================================
# netlists.sh
# Netlists of the base and new design as JSON
# ============================================================================
# netlists.sh generic OUT.json [-G NAME=VALUE] RTL...   RTL as generic gates
# netlists.sh mapped OUT.json NETLIST.v                 a mapped netlist
set -euo pipefail

kind=$1
out=$2
shift 2

kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
libraries="read_liberty -lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib;"
for macro in RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist; do
  test -f "$kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib"
  libraries+=" read_liberty -lib $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib;"
done

mkdir -p "$(dirname "$out")"
case $kind in
  # Generic gates ahead of any optimization that reaches across the design,
  # so that unchanged logic keeps its structure.
  generic)
    yosys -q -p "$libraries read_slang $* --top mersing_exc; hierarchy -top mersing_exc; proc; flatten;
                 opt_clean; techmap; opt_clean; write_json $out"
    ;;
  mapped)
    yosys -q -p "$libraries read_verilog $1; hierarchy -top mersing_exc; write_json $out"
    ;;
  *)
    echo "netlists.sh: unknown kind $kind" >&2
    exit 1
    ;;
esac
test -s "$out"
