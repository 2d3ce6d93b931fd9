#!/usr/bin/env bash
# Continuous integration steps

set -uo pipefail
cd "$(dirname "$0")/.."

log_dir=build/ci
mkdir -p "$log_dir"
passed=0
failed=0
failures=()

# Run one step, keeping its log and its verdict
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "ci: $name started"
  if "$@" > "$log_dir/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name FAILED in $((SECONDS - start)) s, last lines of $log_dir/$name.log:"
    tail -25 "$log_dir/$name.log" | sed 's/^/    /'
  fi
}

# Run an own check and judge its log against the base revision's row in signoff/pending
own_step() {
  local name=$1
  shift
  local start=$SECONDS status=0 verdict=0
  echo "ci: $name started"
  "$@" > "$log_dir/$name.log" 2>&1 || status=$?
  tclsh scripts/judge_own_check.tcl "$name" xpic_tx "$status" "$log_dir/$name.log" > "$log_dir/$name.verdict" 2>&1 || verdict=$?
  sed 's/^/ci: /' "$log_dir/$name.verdict"
  if [ "$verdict" -eq 0 ] || [ "$verdict" -eq 3 ]; then
    passed=$((passed + 1))
    echo "ci: $name judged in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name FAILED in $((SECONDS - start)) s, last lines of $log_dir/$name.log:"
    tail -25 "$log_dir/$name.log" | sed 's/^/    /'
  fi
}

# Start the sign-off function checks beside the flow
echo "ci: function checks in the background"
signoff run signoff/xpic_tx.toml --only lock,design,bench,coverage,mutants \
  --out build/signoff/ci_function -j 4 > "$log_dir/function.log" 2>&1 &
function_pid=$!

# Simulate the RTL outside sign-off
step reset_x make reset-x
step bench_taps make bench-taps
step bench_sram_x make bench-sram-x

# Take the flow through detailed placement, with its own failure checks
step place make place

# Hold the placed design to the plan and the constraints to the limits
own_step floorplan env BUILD_DIR=build/xpic_tx STAGE=placed openroad -exit -no_init -threads 4 scripts/check_floorplan.tcl
step floorplan_bad_input make check-floorplan-bad
step early make early
step scan_shift bash scripts/run_scan_shift.sh build/xpic_tx chains
step own_checks_bad_inputs bash scripts/test_own_checks.sh build/xpic_tx

# Collect the function checks
if wait "$function_pid"; then
  passed=$((passed + 1))
  echo "ci: function passed"
else
  failed=$((failed + 1))
  failures+=("function")
  echo "ci: function FAILED"
fi
tail -20 "$log_dir/function.log" | sed 's/^/    /'

if [ "$failed" -ne 0 ]; then
  echo "ci: failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
