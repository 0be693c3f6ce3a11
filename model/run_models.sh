#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/model
mkdir -p "$out"

failed=0
for model in messages pipeline; do
  rumur --threads 6 --deadlock-detection stuck --output "$out/$model.c" "$root/model/$model.m"
  cc -std=c11 -O2 -mcx16 -o "$out/$model" "$out/$model.c" -lpthread

  # the verifier exits zero on success, but a cut-off run must not pass either
  result=0
  timeout 600 "$out/$model" > "$out/$model.log" 2>&1 || result=$?
  if [ "$result" -eq 124 ]; then
    echo "$model: timed out after 600 s"
    failed=1
  elif [ "$result" -ne 0 ] || ! grep -q 'No error found' "$out/$model.log"; then
    echo "$model: failed, see $out/$model.log"
    grep -E 'failed|violated|deadlock|not hit' "$out/$model.log" | head -3 || true
    failed=1
  else
    echo "$model: $(grep -E 'states, [0-9]+ rules fired' "$out/$model.log" | tail -1 | sed 's/^[[:space:]]*//')"
  fi
done

exit "$failed"
