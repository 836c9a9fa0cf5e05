#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/murphi
limit=300
threads=2

for tool in rumur cc timeout; do
  if ! command -v $tool > /dev/null; then
    echo "FAIL murphi: $tool not found" >&2
    exit 2
  fi
done
mkdir -p "$build"

models=("$@")
if [ ${#models[@]} -eq 0 ]; then
  models=("$root/model/murphi/slots.m" "$root/model/murphi/cluster_table.m")
fi

failed=0
for model in "${models[@]}"; do
  name=$(basename "$model" .m)
  log=$build/$name.log

  # GENERATE AND COMPILE
  if ! rumur --quiet --threads $threads --deadlock-detection stuck --colour off \
      --output "$build/$name.c" "$model" \
    || ! cc -std=c11 -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread; then
    echo "FAIL $name: not built"
    failed=1
    continue
  fi

  # CHECK
  status=0
  timeout $limit "$build/$name" > "$log" 2>&1 || status=$?
  if [ $status -eq 124 ]; then
    echo "FAIL $name: not finished in $limit s"
    failed=1
  elif [ $status -ne 0 ] || ! grep -q "No error found" "$log"; then
    reason=$(grep -A2 "error trace for the error" "$log" | tail -1 | sed 's/^\s*//' || true)
    if [ -z "$reason" ]; then
      reason=$(grep -m1 "not hit" "$log" | sed 's/^\s*//' || true)
    fi
    echo "FAIL $name: ${reason:-verifier exit $status} (see $log)"
    failed=1
  else
    echo "PASS $name: $(grep -Eo '[0-9]+ states, [0-9]+ rules fired in [0-9]+s' "$log")"
  fi
done
exit $failed
