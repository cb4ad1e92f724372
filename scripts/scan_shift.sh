#!/usr/bin/env bash
# ============================================================================
# scan_shift.sh
# Scan shift simulation of every chain
# ============================================================================

set -uo pipefail

netlist=${1:-}
table=${2:-}
PDK_ROOT=${PDK_ROOT:-/opt/pdk}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

fail() {
  echo "SCAN FAIL  $*"
  exit 1
}

# ============================================================================
# Inputs and tools
# ============================================================================
[[ -n $netlist && -n $table ]] || fail "usage: scripts/scan_shift.sh NETLIST CHAIN_TABLE"
[[ -f $netlist ]] || fail "no netlist $netlist"
[[ -f $table && -r $table ]] || fail "no readable chain table $table"
for tool in python3 iverilog vvp timeout; do
  command -v $tool > /dev/null || fail "no $tool on the path"
done

# Icarus 12 leaves the delayed signals of the kit's timing checks undriven,
# so every flip-flop of the kit models stays unknown.
version=$(iverilog -V 2>&1 | sed -n 's/^Icarus Verilog version \([0-9]*\)\..*/\1/p')
[[ ${version:-0} -ge 13 ]] || fail "Icarus Verilog 13 or later is needed, found '${version:-none}'"

for file in $cells/sg13g2_stdcell.v $cells/sg13g2_udp.v tb/scan_shift_tb.sv scripts/scan_shift.py; do
  [[ -f $file ]] || fail "no $file"
done

work=build/scan/$(basename "$netlist" .v)
for file in "$netlist" "$table"; do
  case $(realpath "$file") in
    $(realpath -m "$work")/*) fail "$file lies in the work folder $work" ;;
  esac
done
rm -rf "$work"
mkdir -p "$work" || fail "can't create $work"

# ============================================================================
# Chains
# ============================================================================
# The netlist's chains must equal the table's, which are then shifted.
python3 scripts/scan_shift.py "$netlist" --table "$table" --kit $cells/sg13g2_stdcell.v --work "$work" \
  > "$work/trace.log" 2>&1
traced=$?
cat "$work/trace.log"
case $traced in
  0) ;;
  3) echo "SCAN FAIL  $netlist"; exit 1 ;;
  *) fail "tracing stopped on $netlist" ;;
esac

# ============================================================================
# Compile
# ============================================================================
# Each macro needs its own model and the behavioral core that it wraps.
models=()
for macro in $(grep -o '^ *RM_IHPSG13_[A-Za-z0-9_]*' "$netlist" | sort -u); do
  [[ -f $srams/$macro.v ]] || fail "no model of $macro"
  models+=("$srams/$macro.v")
done
models+=("$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")

# Specify blocks are left out, because their delays are all zero and Icarus
# does not take the kit's edge paths with ifnone.
timeout 900 iverilog -g2012 -gno-specify -DFUNCTIONAL -s scan_shift_tb -o "$work/scan.vvp" \
  tb/scan_shift_tb.sv "$work/flops.v" "$work/netlist.v" \
  $cells/sg13g2_stdcell.v $cells/sg13g2_udp.v "${models[@]}" \
  2>&1 | head -c 1M > "$work/compile.log"
compiled=${PIPESTATUS[0]}
if [[ $compiled -ne 0 || ! -f $work/scan.vvp ]]; then
  grep -v 'ifnone with an edge-sensitive path' "$work/compile.log" | head -20
  fail "iverilog stopped with status $compiled, see $work/compile.log"
fi

# ============================================================================
# Shift
# ============================================================================
# The two modes run side by side, one thread each.
read -r chain_args < "$work/chains.args" || fail "no chain lengths in $work/chains.args"
for mode in full half; do
  ( timeout 900 vvp -n "$work/scan.vvp" +mode=$mode $chain_args 2>&1 | head -c 20M > "$work/$mode.log"
    echo "${PIPESTATUS[0]}" > "$work/$mode.status" ) &
done
wait

# ============================================================================
# Verdict
# ============================================================================
verdict=PASS
for mode in full half; do
  status=$(cat "$work/$mode.status" 2>/dev/null || echo missing)
  grep -E '^chain [0-7] ' "$work/$mode.log"
  passed=$(grep -cE '^chain [0-7] .* PASS$' "$work/$mode.log")
  if ! grep -q "^SHIFT PASS  $mode " "$work/$mode.log"; then
    grep -E '^SHIFT' "$work/$mode.log" || echo "mode $mode: no result line, vvp status $status"
    verdict=FAIL
  elif [[ $status != 0 || $passed -ne 8 ]]; then
    echo "mode $mode: $passed chains passed, vvp status $status"
    verdict=FAIL
  fi
done

echo "SCAN $verdict  $netlist"
[[ $verdict == PASS ]]
