#!/usr/bin/env bash
# ============================================================================
# copy.sh
# GDS, netlist and constraints of a revision
# ============================================================================
set -uo pipefail

results=${VIEWS_RESULTS:?}
views=${VIEWS_DIR:?}

fail() {
  echo "VIEW FAIL copy: $*"
  exit 1
}

# ============================================================================
# Layout
# ============================================================================
for name in 6_final.gds 6_final.odb; do
  [[ -s $results/$name ]] || fail "no $results/$name"
done
cp "$results/6_final.gds" "$views/mersing_exc.gds" || fail "GDS not copied"

# ============================================================================
# Constraints by mode
# ============================================================================
# Mode func is signed off with the static inputs held, so its file is the
# functional constraints followed by the static ones.
cat flow/mersing_exc_func.sdc flow/mersing_exc_func_static.sdc > "$views/mersing_exc_func.sdc" \
  || fail "func constraints not copied"
cp flow/mersing_exc_shift.sdc "$views/mersing_exc_shift.sdc" || fail "shift constraints not copied"

for name in mersing_exc.gds mersing_exc_func.sdc mersing_exc_shift.sdc; do
  echo "VIEW wrote $name, $(du -k "$views/$name" | cut -f1) kB"
done
echo "VIEW STEP DONE"
