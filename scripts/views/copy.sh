#!/usr/bin/env bash
# ============================================================================
# copy.sh
# GDS of a revision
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

for name in mersing_exc.gds; do
  echo "VIEW wrote $name, $(du -k "$views/$name" | cut -f1) kB"
done
echo "VIEW STEP DONE"
