#!/usr/bin/env bash
# Own checks on bad inputs

set -euo pipefail
cd "$(dirname "$0")/.."

run=${1:-build/xpic_tx}
# Give "quick" as the second argument to run only the cases that need no database
scope=${2:-all}
work=build/own_checks/bad_inputs
mkdir -p "$work"
failures=0

# Run a check that must fail, and look for the line that says why
expect_failure() {
  local name=$1
  local pattern=$2
  shift 2
  echo "test_own_checks: $name, expected to fail"
  if "$@" > "$work/$name.log" 2>&1; then
    echo "test_own_checks: FAIL, $name passed a bad input (see $work/$name.log)"
    failures=$((failures + 1))
  elif ! grep -E "$pattern" "$work/$name.log"; then
    tail -n 5 "$work/$name.log"
    echo "test_own_checks: FAIL, $name failed without a line matching '$pattern'"
    failures=$((failures + 1))
  else
    echo "test_own_checks: PASS, $name rejects its bad input"
  fi
}

# Judge a log against the rows of tests/cases/own_pending, then look for the verdict and its reason
expect_verdict() {
  local name=$1
  local expected=$2
  local pattern=$3
  local key=$4
  local status=$5
  local log=$6
  local code=0
  local verdict=FAIL
  echo "test_own_checks: $name, expected $expected"
  tclsh scripts/judge_own_check.tcl "$key" xpic_tx "$status" "$log" tests/cases/own_pending > "$work/$name.verdict" 2>&1 || code=$?
  sed 's/^/    /' "$work/$name.verdict"
  [ "$code" -ne 0 ] || verdict=PASS
  [ "$code" -ne 3 ] || verdict=OPEN
  if [ "$verdict" != "$expected" ]; then
    echo "test_own_checks: FAIL, $name was judged $verdict"
    failures=$((failures + 1))
  elif ! grep -q -E "$pattern" "$work/$name.verdict"; then
    echo "test_own_checks: FAIL, $name was judged $verdict without a line matching '$pattern'"
    failures=$((failures + 1))
  else
    echo "test_own_checks: PASS, $name judged $verdict"
  fi
}

# Run the clock tree check on the long branch case with the given SDC and settings, and print its exit status
long_branch() {
  local name=$1
  local sdc=$2
  local status=0
  shift 2
  env CLOCK_VERILOG=tests/cases/clock_tree_long_branch.v CLOCK_TOP=clock_tree_long_branch \
    CLOCK_SDC="$sdc" CLOCK_MACRO_PINS=3 "$@" \
    openroad -exit -no_init -threads 4 scripts/check_clock_tree.tcl > "$work/$name.log" 2>&1 || status=$?
  echo "$status"
}

# Check a clock tree with one branch twelve delay buffers long
expect_failure clock_long_branch "^FAIL (ss_100C_1v60|tt_025C_1v80|ff_n40C_1v95) insertion: [0-9.]+ ns against at most 3.500 ns" \
  env CLOCK_VERILOG=tests/cases/clock_tree_long_branch.v CLOCK_TOP=clock_tree_long_branch \
  CLOCK_SDC=tests/cases/clock_tree_long_branch.sdc CLOCK_MACRO_PINS=3 \
  openroad -exit -no_init -threads 4 scripts/check_clock_tree.tcl
if grep -E "^FAIL (ss_100C_1v60|tt_025C_1v80|ff_n40C_1v95) skew: [0-9.]+ ns against at most 0.600 ns" "$work/clock_long_branch.log"; then
  echo "test_own_checks: PASS, clock_long_branch rejects the skew too"
else
  echo "test_own_checks: FAIL, clock_long_branch does not reject the skew"
  failures=$((failures + 1))
fi

# Check a table read-port clock that the tree does not reach, beside a tied capture clock
expect_failure clock_unreached "FAIL ss_100C_1v60 macro reach: 1 macro clock pins not reached \(memory/clk1\)" \
  env CLOCK_VERILOG=tests/cases/clock_tree_unreached.v CLOCK_TOP=clock_tree_unreached \
  CLOCK_SDC=tests/cases/clock_tree_unreached.sdc CLOCK_MACRO_PINS=3 \
  openroad -exit -no_init -threads 4 scripts/check_clock_tree.tcl
if grep "tied capture/clk1" "$work/clock_unreached.log" && ! grep -q "not reached.*capture/clk1" "$work/clock_unreached.log"; then
  echo "test_own_checks: PASS, clock_unreached reports the tied capture clock as tied"
else
  echo "test_own_checks: FAIL, clock_unreached does not report capture/clk1 as tied"
  failures=$((failures + 1))
fi

# Judge a listed clock tree check that finds no database
echo "test_own_checks: clock tree check on a database that does not exist"
status=$(long_branch judge_no_database tests/cases/clock_tree_long_branch.sdc CLOCK_DB="$work/absent.odb")
grep "FAIL, no database" "$work/judge_no_database.log" || true
expect_verdict judge_no_database FAIL "clock_at_figure FAIL, the check exited with status 1 before its end line" \
  clock_at_figure "$status" "$work/judge_no_database.log"

# Judge a listed check that crashes, and one that stops on an error, after loading the design
echo "test_own_checks: clock tree check that crashes in its SDC"
status=$(long_branch judge_crash tests/cases/clock_tree_crash.sdc 2> /dev/null)
expect_verdict judge_crash FAIL "clock_at_figure FAIL, the check ended on signal 11 before its end line" \
  clock_at_figure "$status" "$work/judge_crash.log"
echo "test_own_checks: clock tree check whose SDC has an unknown command"
status=$(long_branch judge_error tests/cases/clock_tree_error.sdc)
grep "invalid command name" "$work/judge_error.log" || true
expect_verdict judge_error FAIL "clock_at_figure FAIL, the check exited with status 1 before its end line" \
  clock_at_figure "$status" "$work/judge_error.log"

# Judge the long branch case, which ends with six failing items, against rows that list them
echo "test_own_checks: clock tree check on the long branch case, for the rows of tests/cases/own_pending"
status=$(long_branch judge_long_branch tests/cases/clock_tree_long_branch.sdc)
grep -E "^(FAIL|END) " "$work/judge_long_branch.log" || true
expect_verdict judge_worse FAIL "worse than listed at 9.5 ns against at most 3.5 ns: ss_100C_1v60 insertion 9.595 ns" \
  clock_worse "$status" "$work/judge_long_branch.log"
expect_verdict judge_unlisted FAIL "not listed: ff_n40C_1v95 skew 3.700 ns" \
  clock_unlisted "$status" "$work/judge_long_branch.log"
expect_verdict judge_at_figure OPEN "clock_at_figure OPEN, 6 items failed, each at a figure no worse" \
  clock_at_figure "$status" "$work/judge_long_branch.log"

# Stop here when only the cases without a database were asked for
if [ "$scope" = quick ]; then
  echo "test_own_checks: the cases on the databases of $run were not run"
  if [ "$failures" -ne 0 ]; then
    echo "test_own_checks: FAIL, $failures cases without a database did not give their verdict"
    exit 1
  fi
  echo "test_own_checks: PASS, every case without a database"
  exit 0
fi

# Check a placed database, whose clock has no tree yet
expect_failure clock_no_tree "judged as an ideal clock|FAIL ss_100C_1v60 tree: ideal clock" \
  env CLOCK_DB="$run/placed.odb" openroad -exit -no_init -threads 4 scripts/check_clock_tree.tcl

# Swap two links of chain 3 in a netlist copy, then shift through it
echo "test_own_checks: writing $work/scan_swapped_links.v from $run/chains.odb"
if SCAN_DB="$run/chains.odb" SCAN_NETLIST="$work/scan_swapped_links.v" \
  openroad -exit -no_init -threads 4 -log "$work/scan_swap_links.log" tests/cases/scan_swap_links.tcl > /dev/null; then
  grep "^swapped" "$work/scan_swap_links.log"
  expect_failure scan_swapped_links "chain 3 FAIL, pattern came out after [0-9]+ shifts, expected [0-9]+" \
    env NETLIST="$work/scan_swapped_links.v" scripts/run_scan_shift.sh "$run"
else
  echo "test_own_checks: FAIL, could not swap the links (see $work/scan_swap_links.log)"
  failures=$((failures + 1))
fi

# Move the last flop of chain 6 far from its scan_out, in memory
expect_failure scan_far_end "FAIL chain 6: [0-9]+ um against at most [0-9]+ um, from scan_out\[6\], .* \(nearest of the chain" \
  env BUILD_DIR="$run" FLOORPLAN_AMEND=tests/cases/scan_far_end.tcl \
  openroad -exit -no_init -threads 4 scripts/check_floorplan.tcl

# Ask the rounding for more room than any slack from the squares leaves, then name a missing stage
expect_failure eco_room_long_chain "FAIL u_lms.g_pol\[0\].u_index: -?[0-9.]+ ns against at least [0-9.]+ ns, .* the long chain" \
  env BUILD_DIR="$run" STAGE=placed ECO_ROOM_SETTINGS=tests/cases/eco_room_long_chain.tcl \
  openroad -exit -no_init -threads 4 scripts/eco_room.tcl
expect_failure eco_room_missing_stage "eco_room: FAIL no database .*/absent.odb" \
  env BUILD_DIR="$run" STAGE=absent openroad -exit -no_init -threads 4 scripts/eco_room.tcl

# Count an ECO that adds 201 buffers and moves 501 cells, against the placed database
expect_failure eco_count_over "FAIL cells added: 201 cells against at most 200 cells" \
  env BASE_DB="$run/placed.odb" ECO_DB="$run/placed.odb" ECO_AMEND=tests/cases/eco_bad.tcl \
  openroad -exit -no_init -threads 1 scripts/count_eco.tcl
if grep "FAIL cells moved: 501 cells against at most 500 cells" "$work/eco_count_over.log"; then
  echo "test_own_checks: PASS, eco_count_over rejects the moved cells too"
else
  echo "test_own_checks: FAIL, eco_count_over does not reject 501 moved cells"
  failures=$((failures + 1))
fi
if grep "FAIL macros: 1 moved" "$work/eco_count_over.log"; then
  echo "test_own_checks: PASS, eco_count_over rejects the moved macro"
else
  echo "test_own_checks: FAIL, eco_count_over does not reject a moved macro"
  failures=$((failures + 1))
fi
if grep "FAIL diodes beside their gates: 1 of 1 added diodes farther than" "$work/eco_count_over.log"; then
  echo "test_own_checks: PASS, eco_count_over rejects the diode far from its gate"
else
  echo "test_own_checks: FAIL, eco_count_over does not reject the diode 400 um from its gate"
  failures=$((failures + 1))
fi

if [ "$failures" -ne 0 ]; then
  echo "test_own_checks: FAIL, $failures checks did not reject their bad input"
  exit 1
fi
echo "test_own_checks: PASS, every check rejects its bad input"
