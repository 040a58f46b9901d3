#!/bin/bash
# Generate, compile and run the Murphi checkers; any error, deadlock or time-out fails
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out=${MODEL_BUILD:-$root/build/model}
limit=${MODEL_TIME_LIMIT:-300}
mkdir -p "$out"

for tool in rumur cc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "model: $tool not found (apt-get install rumur gcc coreutils)"
    exit 2
  fi
done

passed=0
failed=0
for model in messages bank_pipeline; do
  log=$out/$model.log

  if ! rumur --threads 2 --output "$out/$model.c" "$root/model/$model.m" > "$out/$model.gen.log" 2>&1; then
    echo "$model: FAIL, rumur could not generate the checker (see $out/$model.gen.log)"
    failed=$((failed + 1))
    continue
  fi
  if ! cc -O2 -mcx16 -pthread -o "$out/$model" "$out/$model.c" > "$out/$model.cc.log" 2>&1; then
    echo "$model: FAIL, checker did not compile (see $out/$model.cc.log)"
    failed=$((failed + 1))
    continue
  fi

  start=$(date +%s)
  timeout "$limit" "$out/$model" > "$log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  states=$(grep -o '[0-9]* states, [0-9]* rules fired' "$log" | tail -1)

  if [ $status -eq 124 ]; then
    echo "$model: FAIL, no result within $limit s (see $log)"
    failed=$((failed + 1))
  elif [ $status -ne 0 ] || ! grep -q 'No error found' "$log"; then
    echo "$model: FAIL after $seconds s, $states"
    grep -A2 'error trace for the error\|violated' "$log" | grep -v '^$' | head -4
    failed=$((failed + 1))
  else
    echo "$model: pass in $seconds s, $states"
    passed=$((passed + 1))
  fi
done

echo "model: $passed passed, $failed failed"
[ $failed -eq 0 ]
