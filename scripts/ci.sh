#!/usr/bin/env bash
# Landing checks
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

# Run one step and count it
step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAILED in $((SECONDS - start)) s"
  fi
}

# Judge a signoff run by its verdict line
signoff_step() {
  local log=$1
  shift
  signoff "$@" 2>&1 | tee "$log"
  tail -n 1 "$log" | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

mkdir -p build/ci

# Start the flow through global placement beside the function checks
echo "=== flow: make ci-flow in the background, log build/ci/flow.log"
flow_start=$SECONDS
make ci-flow > build/ci/flow.log 2>&1 &
flow_pid=$!

# Wait for the flow and count it as a step
flow_done() {
  wait "$flow_pid"
  local status=$?
  grep -E '^(synth|floorplan|timing|scan|place|tech|check|global_place|pdn)' build/ci/flow.log | tail -n 30
  echo "flow ran for $((SECONDS - flow_start)) s"
  [ "$status" -eq 0 ] || tail -n 30 build/ci/flow.log
  return "$status"
}

step model python3 model/test_model.py
step cases_fresh bash -c 'python3 model/make_cases.py >/dev/null && git diff --exit-code --stat -- tests/cases'
step xcheck scripts/xcheck
step function signoff_step build/ci/function.log run signoff/epdcch.toml --only "${CI_FUNCTION_CHECKS:-lock,design,bench,coverage,mutants}" --out build/ci/function -j 6
step flow flow_done
step early signoff_step build/ci/early.log run signoff/epdcch.toml --early build/epdcch/4_place.odb --out build/ci/early
step floorplan make check-floorplan
step floorplan_catches make check-floorplan-bad
step floorplan_die_catches make check-floorplan-bad-die

echo
if [ ${#failures[@]} -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
