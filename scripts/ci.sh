#!/usr/bin/env bash
# Runs the CI steps, the bench and mutants beside the partition flow, and prints one closing count.
set -uo pipefail
cd "$(dirname "$0")/.."
out=build/ci
mkdir -p "$out"
passed=0
failed=0

step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" >"$out/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "pass  $name  ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        echo "FAIL  $name  ($((SECONDS - start)) s, $out/$name.log)"
        tail -15 "$out/$name.log" | sed 's/^/      /'
    fi
}

# A sign-off run passes on SIGNOFF PASS, OPEN or PARTIAL; its exit code says so.
signoff_step() {
    local name=$1
    shift
    step "$name" signoff run "$@"
    grep -E '^SIGNOFF ' "$out/$name.log" | tail -1 | sed "s/^/      $name: /"
}

# FUNCTION, IN THE BACKGROUND
(
    signoff run signoff/cowes_gemv.toml --only lock,design,bench,coverage,mutants --out "$out/signoff_function" \
        >"$out/function.log" 2>&1
    echo $? >"$out/function.status"
) &
function_job=$!

# PARTITION THROUGH GLOBAL PLACEMENT
step lane_bank_place make lane_bank-place
step lane_bank_floorplan_check make lane_bank-check
signoff_step lane_bank_early signoff/lane_bank.toml --early build/lane_bank/placed.odb --out "$out/signoff_lane_bank_early"

# TOP NETLIST
# The top's synthesis reads the partition's timing views. The flow takes them from the delivered partition, routed
# and finished hours later, so CI takes them from the partition's clock tree database with placement parasitics.
step cowes_gemv_synth make cowes_gemv-synth LANE_BANK_VIEW_ODB=build/lane_bank/cts.odb LANE_BANK_VIEW_PARASITICS=placement
signoff_step cowes_gemv_early signoff/cowes_gemv.toml --early build/cowes_gemv/synth.v --out "$out/signoff_cowes_gemv_early"

# OWN CHECKS
step checks_selftest make checks-selftest
step targets_selftest make targets-selftest
step open_nets_selftest make open-nets-selftest
step fourstate make fourstate
step grant_equivalence scripts/grant_equivalence.sh
step scan_shift make scan-shift-lane_bank SCAN_LANE_BANK=build/lane_bank/placed.odb
step scan_shift_selftest make scan-shift-selftest SCAN_LANE_BANK=build/lane_bank/placed.odb

# FUNCTION RESULT
wait "$function_job"
if [[ "$(cat "$out/function.status" 2>/dev/null)" == 0 ]]; then
    passed=$((passed + 1))
    echo "pass  function"
else
    failed=$((failed + 1))
    echo "FAIL  function  ($out/function.log)"
    tail -25 "$out/function.log" | sed 's/^/      /'
fi
grep -E '^SIGNOFF ' "$out/function.log" | tail -1 | sed 's/^/      function: /'

echo "ci: $passed passed, $failed failed"
[[ $failed -eq 0 ]]
