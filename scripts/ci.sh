#!/usr/bin/env bash
# ============================================================================
# ci.sh
# CI steps with a count of passes and failures
# ============================================================================
set -uo pipefail

mkdir -p build/ci
passed=0
failed=0

report() {
  local name=$1 status=$2 seconds=$3
  if [[ $status -eq 0 ]]; then
    passed=$((passed + 1))
    printf 'PASS %-16s %5d s\n' "$name" "$seconds"
  else
    failed=$((failed + 1))
    printf 'FAIL %-16s %5d s, last lines of build/ci/%s.log:\n' "$name" "$seconds" "$name"
    tail -n 30 "build/ci/$name.log" | sed 's/^/    /'
  fi
}

step() {
  local name=$1 start=$SECONDS status=0
  shift
  "$@" >"build/ci/$name.log" 2>&1 || status=$?
  report "$name" "$status" $((SECONDS - start))
}

# Lock, design, bench and mutants need only the sources, so they run beside
# the flow.
signoff_start=$SECONDS
make --no-print-directory signoff-ci >build/ci/signoff_ci.log 2>&1 &
signoff=$!

# The flow steps build the base, release 1.1's RTL from its commit, and
# fail in a checkout without that commit. The new RTL is synthesized on its
# own, as the delay-event ECO takes it.
step synth           make --no-print-directory synth
step eco_synth       make --no-print-directory eco-synth
step floorplan       make --no-print-directory floorplan
step place           make --no-print-directory place
step check_placed    make --no-print-directory check-placed
step check_floorplan make --no-print-directory check-floorplan
step early           make --no-print-directory early

signoff_status=0
wait "$signoff" || signoff_status=$?
report signoff_ci "$signoff_status" $((SECONDS - signoff_start))

echo "CI took $SECONDS s"
echo "$passed passed, $failed failed"
exit $((failed > 0))
