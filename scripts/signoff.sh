#!/usr/bin/env bash
# Full sign-off: the flow to GDS, the signoff command in every mode, and the project's own checks
set -uo pipefail

cd "$(dirname "$0")/.."
jobs=${SIGNOFF_JOBS:-8}
passed=0
failed=0
failures=()

step() {
  local name="$1"
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAIL ($((SECONDS - start)) s)"
  fi
}

# The flow stops here if it cannot reach GDS, since every later step reads its results.
step flow make --no-print-directory final handoff
if [ $failed -gt 0 ]; then
  echo "signoff: the flow did not reach GDS"
  exit 1
fi

# SIGNOFF_RECORD=1 renews runs/signoff.csv from this run's figures (signoff run --record), for a
# run after a change that moves them; the file is then committed with the run's record.
step signoff signoff run signoff/synonym_resolver.toml -j "$jobs" ${SIGNOFF_RECORD:+--record}
step own-checks make --no-print-directory own-checks
step scan-shift make --no-print-directory scan-shift
step reset-xcheck make --no-print-directory xcheck

if [ $failed -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "signoff: $passed passed, $failed failed"
[ $failed -eq 0 ]
