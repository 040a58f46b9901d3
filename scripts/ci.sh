#!/usr/bin/env bash
# Steps of the landing check; each step's pass or fail is counted, and any failure fails the run
set -uo pipefail

cd "$(dirname "$0")/.."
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

# Sign-off of the sources: lock, design.json, bench, coverage and mutants
step signoff-function signoff run signoff/synonym_resolver.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff_function

# Four-state reset check: no control output unknown after either reset
step reset-xcheck make --no-print-directory xcheck

# Flow through detailed placement with its checks, and the early sign-off of the placed database
step flow make ci-flow

if [ $failed -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
