#!/usr/bin/env bash
# Own checks on bad inputs

set -euo pipefail
cd "$(dirname "$0")/.."

run=${1:-build/xpic_tx}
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

# Check a clock tree with one branch twelve delay buffers long
expect_failure clock_long_branch "FAIL (ss_100C_1v60|tt_025C_1v80|ff_n40C_1v95): insertion .* over 3.500 ns; skew .* over 0.600 ns" \
  env CLOCK_VERILOG=tests/cases/clock_tree_long_branch.v CLOCK_TOP=clock_tree_long_branch \
  CLOCK_SDC=tests/cases/clock_tree_long_branch.sdc CLOCK_MACRO_PINS=3 \
  openroad -exit -no_init -threads 4 scripts/check_clock_tree.tcl

# Check a table read-port clock that the tree does not reach, beside a tied capture clock
expect_failure clock_unreached "FAIL ss_100C_1v60: 1 macro clock pins not reached \(memory/clk1\)" \
  env CLOCK_VERILOG=tests/cases/clock_tree_unreached.v CLOCK_TOP=clock_tree_unreached \
  CLOCK_SDC=tests/cases/clock_tree_unreached.sdc CLOCK_MACRO_PINS=3 \
  openroad -exit -no_init -threads 4 scripts/check_clock_tree.tcl
if grep "tied capture/clk1" "$work/clock_unreached.log" && ! grep -q "not reached.*capture/clk1" "$work/clock_unreached.log"; then
  echo "test_own_checks: PASS, clock_unreached reports the tied capture clock as tied"
else
  echo "test_own_checks: FAIL, clock_unreached does not report capture/clk1 as tied"
  failures=$((failures + 1))
fi

# Check a placed database, whose clock has no tree yet
expect_failure clock_no_tree "judged as an ideal clock|FAIL ss_100C_1v60: ideal clock" \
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
expect_failure scan_far_end "FAIL chain 6: .* from scan_out\[6\] \(nearest of the chain" \
  env BUILD_DIR="$run" FLOORPLAN_AMEND=tests/cases/scan_far_end.tcl \
  openroad -exit -no_init -threads 4 scripts/check_floorplan.tcl

# Ask the rounding for more room than any slack from the squares leaves, then name a missing stage
expect_failure eco_room_long_chain "FAIL u_lms.g_pol\[0\].u_index: worst setup slack .* \(long chain\)" \
  env BUILD_DIR="$run" STAGE=placed ECO_ROOM_SETTINGS=tests/cases/eco_room_long_chain.tcl \
  openroad -exit -no_init -threads 4 scripts/eco_room.tcl
expect_failure eco_room_missing_stage "eco_room: FAIL no database .*/absent.odb" \
  env BUILD_DIR="$run" STAGE=absent openroad -exit -no_init -threads 4 scripts/eco_room.tcl

# Count an ECO that adds 201 buffers and moves 501 cells, against the placed database
expect_failure eco_count_over "FAIL cells added: 201 \(at most 200\)" \
  env BASE_DB="$run/placed.odb" ECO_DB="$run/placed.odb" ECO_AMEND=tests/cases/eco_bad.tcl \
  openroad -exit -no_init -threads 1 scripts/count_eco.tcl
if grep "FAIL cells moved: 501 (at most 500)" "$work/eco_count_over.log"; then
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
