#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
models=$root/model/murphi
out=$root/build/murphi
threads=${MODEL_THREADS:-2}
limit=${MODEL_SECONDS:-300}

if ! command -v rumur >/dev/null; then
  echo "model: rumur not found (Debian package rumur)" >&2
  exit 1
fi
mkdir -p "$out"

# check NAME SOURCE EXPECT [RUMUR OPTIONS]
# EXPECT is "pass", or the text of the property that must fail.
check() {
  local name=$1 source=$2 expect=$3
  shift 3
  local log=$out/$name.log
  rumur --threads "$threads" "$@" "$source" --output "$out/$name.c"
  cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread
  local start=$SECONDS rc=0
  timeout "$limit" "$out/$name" > "$log" 2>&1 || rc=$?
  local states
  states=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired in [0-9]+s' "$log" | tail -1 || true)
  if [ "$rc" = 124 ]; then
    echo "$name: FAIL, time-out after $limit s" >&2
    return 1
  fi
  if [ "$expect" = pass ]; then
    if [ "$rc" = 0 ] && grep -q 'No error found' "$log"; then
      echo "$name: pass, $states, $((SECONDS - start)) s"
      return 0
    fi
    echo "$name: FAIL (rc $rc), see $log" >&2
    grep -m1 -A2 'error trace for' "$log" >&2 || true
    return 1
  fi
  if [ "$rc" = 1 ] && grep -q -- "$expect" "$log"; then
    echo "$name: counterexample found as expected ($expect), $states"
    return 0
  fi
  echo "$name: FAIL, expected a counterexample for \"$expect\" (rc $rc), see $log" >&2
  return 1
}

# Variants with one rule of the protocol removed must fail.
sed 's/ONE_RMW: true/ONE_RMW: false/' "$models/pipeline.m" > "$out/pipeline_two_rmw.m"
sed 's/ALLOC_AFTER_RESULT: true/ALLOC_AFTER_RESULT: false/' "$models/pipeline.m" > "$out/pipeline_early_alloc.m"

# One thread keeps each counterexample the shortest and the same from run to run.
failed=0
check pipeline "$models/pipeline.m" pass || failed=1
threads=1 check pipeline_two_rmw "$out/pipeline_two_rmw.m" 'no tag update lost' || failed=1
threads=1 check pipeline_early_alloc "$out/pipeline_early_alloc.m" 'hit on a way whose fill is incomplete' || failed=1
check messages "$models/messages.m" pass --deadlock-detection stuck || failed=1
exit $failed
