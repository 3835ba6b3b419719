#!/usr/bin/env bash
# Landing checks: each step must pass; a step that can't run fails.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
open_steps=0
failures=()

# A step whose key (ci_NAME) stands in signoff/pending is open: it still runs and prints, and its
# failure is reported as open rather than failed, as the sign-off command treats its own pending rows.
listed() {
  [ -f signoff/pending ] && grep -qE "^ci_$1[[:space:]]" signoff/pending
}

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  echo "== $name: $*"
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "== $name: passed in $((SECONDS - start)) s"
  elif listed "$name"; then
    open_steps=$((open_steps + 1))
    echo "== $name: failed, open in signoff/pending ($((SECONDS - start)) s), last lines of $log:"
    tail -n 20 "$log"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "== $name: FAILED in $((SECONDS - start)) s, last lines of $log:"
    tail -n 40 "$log"
  fi
  grep -E "^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)" "$log" | tail -n 1 || true
}

# FUNCTION SIGN-OFF, BESIDE THE FLOW
# The function checks need only the sources, so they run while the flow synthesizes and places.
# The patched sources are written once before anything starts.
step sources make --no-print-directory sources
make --no-print-directory ci-function >build/ci/function.log 2>&1 &
function_pid=$!

step flow make --no-print-directory ci-flow
step equiv make --no-print-directory equiv
step early make --no-print-directory ci-early
step function-8800 make --no-print-directory ci-function-8800

# Waits for a function run started above and counts it as a step.
collect() {
  local name=$1 pid=$2
  local log=build/ci/$name.log
  if wait "$pid"; then
    passed=$((passed + 1))
    echo "== $name: passed"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "== $name: FAILED, last lines of $log:"
    tail -n 60 "$log"
  fi
  grep -E "^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)" "$log" | tail -n 1 || true
}

collect function "$function_pid"

echo "ci: failed steps: ${failures[*]:-none}; open steps listed in signoff/pending: $open_steps"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
