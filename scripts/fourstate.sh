#!/usr/bin/env bash
set -uo pipefail

out=${FOURSTATE_OUT:-build/checks/fourstate}
iverilog=${IVERILOG:-iverilog}
vvp=${VVP:-vvp}
bench=$(dirname "$0")/../tb/fourstate/cowes_gemv_fourstate_tb.sv
compile_limit=300
run_limit=600

fail() {
  echo "fourstate: FAIL, $*"
  exit 1
}

# TOOLS
for tool in "$iverilog" "$vvp" timeout; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done

# SOURCES
[[ $# -gt 0 ]] || fail "no RTL files given"
for file in "$@" "$bench"; do
  [[ -f $file ]] || fail "$file not found"
done

# COMPILE
mkdir -p "$out" || fail "cannot create $out"
rm -f "$out/fourstate.vvp" "$out/run.log"
timeout "$compile_limit" "$iverilog" -g2012 -s cowes_gemv_fourstate_tb -o "$out/fourstate.vvp" \
  "$@" "$bench" >"$out/compile.log" 2>&1
status=$?
[[ $status -eq 124 ]] && fail "iverilog timed out after ${compile_limit} s"
if [[ $status -ne 0 ]]; then
  grep -E 'error|sorry' "$out/compile.log" | grep -v 'constant selects in always_\*' | head -20
  fail "iverilog exit status $status, see $out/compile.log"
fi

# Icarus makes such a process sensitive to the whole vector, which changes no result.
sorry=$(grep -c 'sorry: constant selects in always_\*' "$out/compile.log")
echo "fourstate: compiled $# files, $sorry Icarus notes on constant selects in always_* blocks"

# RUN
timeout "$run_limit" "$vvp" -n "$out/fourstate.vvp" >"$out/run.log" 2>&1
status=$?
[[ $status -eq 124 ]] && fail "vvp timed out after ${run_limit} s, see $out/run.log"
[[ $status -eq 0 ]] || fail "vvp exit status $status, see $out/run.log"

# RESULT
# Every line must come from the bench, so that an assertion or a simulator message fails the check.
unparsed=$(grep -cv '^fourstate: ' "$out/run.log")
if [[ $unparsed -ne 0 ]]; then
  grep -v '^fourstate: ' "$out/run.log" | head -20
  fail "$unparsed lines not from the bench, see $out/run.log"
fi

cat "$out/run.log"
[[ -s $out/run.log ]] || fail "the bench printed nothing"
grep -q '^fourstate: FAIL' "$out/run.log" && exit 1
[[ "$(tail -1 "$out/run.log")" == "fourstate: PASS" ]] || fail "the bench did not end with PASS"
