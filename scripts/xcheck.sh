#!/usr/bin/env bash
# ============================================================================
# xcheck.sh
# Four-state simulation of control outputs after reset
# ============================================================================

set -uo pipefail

fail() {
  echo "xcheck: $*"
  echo "XCHECK FAIL"
  exit 1
}

[ $# -eq 1 ] || fail "usage: scripts/xcheck.sh rtl | NETLIST"
target=$1

cd "$(dirname "$0")/.." || fail "no project root"

for tool in iverilog vvp jq timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ -f design.json ] || fail "design.json not found"

# ============================================================================
# Kit models
# ============================================================================

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cells=$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
primitives=$kit/sg13g2_stdcell/verilog/sg13g2_udp.v
sram=$kit/sg13g2_sram/verilog

# The macro models are read in place with FUNCTIONAL, so every word reads
# as unknown until it is written.
memories=()
for macro in $(jq -r '.macros[]' design.json); do
  memories+=("$sram/$macro.v")
  case $macro in
    RM_IHPSG13_2P_*) memories+=("$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v") ;;
    RM_IHPSG13_1P_*) memories+=("$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v") ;;
    *)               fail "no kit model for macro $macro" ;;
  esac
done
[ ${#memories[@]} -gt 0 ] || fail "design.json lists no macros"

for file in "$cells" "$primitives" "${memories[@]}"; do
  [ -f "$file" ] || fail "kit model $file not found"
done

# ============================================================================
# Design
# ============================================================================

if [ "$target" = rtl ]; then
  work=build/xcheck/rtl
  mkdir -p "$work" || fail "cannot create $work"
  mapfile -t design < <(jq -r '.files[]' design.json)
  [ ${#design[@]} -gt 0 ] || fail "design.json lists no RTL files"
  models=("$cells")
else
  [ -f "$target" ] || fail "netlist $target not found"
  work=build/xcheck/$(basename "$target" .v)
  mkdir -p "$work" || fail "cannot create $work"
  design=("$target")

  # Kit flip-flops and latches switch Q in the step of their clock edge, so
  # a flip-flop behind more clock-tree buffers takes the new value. Q and
  # Q_N get 0.1 ns in a copy under build/, far below half a period in a
  # netlist that carries no other delay. Clock gates keep no delay.
  models=("$work/sg13g2_stdcell_q.v")
  sed -E 's/^([[:space:]]*)buf \((Q|Q_N), /\1buf #(0.1) (\2, /' "$cells" > "${models[0]}" \
    || fail "cannot write ${models[0]}"
  undelayed=$(awk '/^module /            { name = $2; storage = 0; gate = 0; delayed = 0 }
                   /ihp_dff|ihp_latch/   { storage = 1 }
                   /GCLK/                { gate = 1 }
                   /buf #\(0\.1\) \(Q/   { delayed = 1 }
                   /^endmodule/          { if (storage && !gate && !delayed) print name }' "${models[0]}")
  [ -z "$undelayed" ] || fail "no Q delay in $undelayed"
  grep -q 'buf #(0.1) (Q, ' "${models[0]}" || fail "no Q delay in ${models[0]}"
fi

for file in "${design[@]}" tb/xcheck_tb.sv; do
  [ -f "$file" ] || fail "$file not found"
done

# ============================================================================
# Compile and run
# ============================================================================

# iverilog and vvp run on one thread each.
echo "xcheck: $target"
iverilog -g2012 -DFUNCTIONAL -s xcheck_tb -o "$work/xcheck.vvp" \
  tb/xcheck_tb.sv "${design[@]}" "${memories[@]}" "${models[@]}" "$primitives" \
  > "$work/compile.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
  grep -v 'sorry: ifnone' "$work/compile.log" | grep -i 'error' | head -n 20
  fail "compile failed with status $status, see $work/compile.log"
fi

timeout 3600 vvp -n "$work/xcheck.vvp" 2>&1 | head -c 20M > "$work/sim.log"
status=${PIPESTATUS[0]}
grep '^xcheck: ' "$work/sim.log"
[ $status -eq 0 ] || fail "simulation ended with status $status, see $work/sim.log"

# ============================================================================
# Verdict
# ============================================================================

verdict=$(grep -E '^xcheck: (pass|fail)$' "$work/sim.log" | tail -n 1)
case $verdict in
  "xcheck: pass") echo "XCHECK PASS" ;;
  "xcheck: fail") echo "XCHECK FAIL"; exit 1 ;;
  *)              fail "no verdict in $work/sim.log" ;;
esac
