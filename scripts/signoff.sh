#!/usr/bin/env bash
# Whole sign-off of one revision
#
# Run as: scripts/signoff.sh [CONFIG] [BUILD] [BASE], from a build that has reached final.odb.
# For the ECO revision, BASE is the build of the base revision that the ECO patched.
# Set SIGNOFF_RECORD=1 to renew runs/signoff.csv with the figures of this run.

set -uo pipefail
cd "$(dirname "$0")/.."

config=${1:-signoff/xpic_tx.toml}
run=${2:-build/xpic_tx}
base=${3:-}
name=$(basename "$config" .toml)
out=build/signoff/$name
log_dir=$run/signoff
mkdir -p "$log_dir"
failed=0
open_items=0

# Run one own check and judge its log against its row in signoff/pending
own_check() {
  local key=$1
  shift
  echo "signoff: $key started"
  local status=0 verdict=0
  "$@" > "$log_dir/$key.log" 2>&1 || status=$?
  tclsh scripts/judge_own_check.tcl "$key" "$name" "$status" "$log_dir/$key.log" > "$log_dir/$key.verdict" 2>&1 || verdict=$?
  sed 's/^/signoff: /' "$log_dir/$key.verdict"
  case $verdict in
    0) ;;
    3) open_items=$((open_items + 1)) ;;
    *)
      tail -15 "$log_dir/$key.log" | sed 's/^/    /'
      failed=$((failed + 1))
      ;;
  esac
}

# Run the sign-off command on every check
echo "signoff: signoff run $config"
signoff run "$config" -D build="$run" ${base:+-D base="$base"} --out "$out" -j "${SIGNOFF_CORES:-8}" ${SIGNOFF_RECORD:+--record} | tee "$log_dir/signoff_run.log"
verdict=$(tail -n 1 "$log_dir/signoff_run.log")
case "$verdict" in
  "SIGNOFF PASS"*) ;;
  "SIGNOFF OPEN"*) open_items=$((open_items + 1)) ;;
  *) failed=$((failed + 1)) ;;
esac

# Measure the clock tree with the extracted parasitics of each corner
spef=$out/parasitics
own_check clock_tree env CLOCK_DB="$run/final.odb" \
  CLOCK_SPEF_ss_100C_1v60="$spef/ss_100C_1v60.spef" \
  CLOCK_SPEF_tt_025C_1v80="$spef/tt_025C_1v80.spef" \
  CLOCK_SPEF_ff_n40C_1v95="$spef/ff_n40C_1v95.spef" \
  openroad -exit -no_init -threads 4 scripts/check_clock_tree.tcl

if [ -z "$base" ]; then
  # Hold the placement to the plan, utilization included, and the final chains to their ends
  own_check floorplan env BUILD_DIR="$run" STAGE=placed SCAN_STAGE=final openroad -exit -no_init -threads 4 scripts/check_floorplan.tcl

  # Measure the setup room that the rounding ECO needs at each index instance
  own_check eco_room env BUILD_DIR="$run" STAGE=repaired openroad -exit -no_init -threads 4 scripts/eco_room.tcl

  # Shift through every chain of the final netlist
  own_check scan_shift bash scripts/run_scan_shift.sh "$run" final

  # Check that no control output is unknown after reset
  own_check reset_x bash scripts/run_reset_x.sh
else
  # Count the cells that the ECO added and moved. Its floorplan is the base revision's, which
  # the frozen check holds.
  own_check eco_count env BASE_DB="$base/final.odb" ECO_DB="$run/final.odb" \
    openroad -exit -no_init -threads 1 scripts/count_eco.tcl

  # Shift through every chain of the ECO netlist, which keeps the base revision's chains
  own_check scan_shift env CHAINS="$base/logs/chains.log" bash scripts/run_scan_shift.sh "$run" final

  # Check that no control output of the patched RTL is unknown after reset
  own_check reset_x bash "$run/src/scripts/run_reset_x.sh"
fi

echo "signoff: $name with $failed failed and $open_items open"
[ "$failed" -eq 0 ]
