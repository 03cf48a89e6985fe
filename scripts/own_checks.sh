#!/usr/bin/env bash
# Project checks beside signoff
set -uo pipefail
cd "$(dirname "$0")/.."

run_dir=${RUN_DIR:-build/epdcch}
passed=0
failed=0
failures=()

# Run one check and count it
check() {
  local name=$1
  shift
  echo "=== $name: $*"
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: passed"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAILED"
  fi
}

check xcheck scripts/xcheck
check scan_shift make --no-print-directory scan-shift SCAN_ODB="$run_dir/final.odb"
check floorplan make --no-print-directory check-floorplan CHECK_ODB="$run_dir/final.odb"
check correlation make --no-print-directory correlation
check margins make --no-print-directory margins

echo
if [ ${#failures[@]} -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
