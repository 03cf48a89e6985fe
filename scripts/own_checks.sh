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

# Print the finished block's skew, insertion delay and utilization
final_figures() {
  local clock=$run_dir/reports/final_clock.txt
  local summary=$run_dir/reports/final_summary.txt
  if [ ! -s "$clock" ] || [ ! -s "$summary" ]; then
    echo "no clock report or summary from the finishing stage in $run_dir/reports"
    return 1
  fi
  cat "$clock"
  grep -E '^(cells|cell_area_um2|utilization_pct) ' "$summary" | grep -c . | grep -q '^3$' || {
    echo "the finishing summary $summary lacks cells, area or utilization"
    return 1
  }
  grep -E '^(cells|cell_area_um2|utilization_pct) ' "$summary"
}

check xcheck scripts/xcheck
check final_figures final_figures
check scan_shift make --no-print-directory scan-shift SCAN_ODB="$run_dir/final.odb"
check floorplan make --no-print-directory check-floorplan CHECK_ODB="$run_dir/final.odb"
# Extract the routed block into the run folder, so that the committed fit stays as it is
check rc_fit make --no-print-directory rc-fit ROUTED_DB="$run_dir/7_route.odb" RC_FIT_OUTPUT="$run_dir/rc_fit/rc_fit.tcl"
check correlation make --no-print-directory correlation ROUTED_DB="$run_dir/7_route.odb" RC_FIT_OUTPUT=flow/rc_fit.tcl
check margins make --no-print-directory margins

echo
if [ ${#failures[@]} -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
