#!/usr/bin/env bash
# Scan shift simulation

set -euo pipefail
cd "$(dirname "$0")/.."

run=${1:-build/xpic_tx}
stage=${2:-}
chains=${CHAINS:-$run/logs/chains.log}
cells=${PDK_ROOT:-/nonexistent}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
srams=${PDK_ROOT:-/nonexistent}/sky130A/libs.ref/sky130_sram_macros/verilog
start=$SECONDS

fail() {
  echo "run_scan_shift: FAIL, $*"
  exit 1
}

# Check the tools and the kit models
for tool in iverilog vvp openroad timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
for model in "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v"; do
  [ -f "$model" ] || fail "no kit model $model"
done

# Take the given netlist, or write one from the latest stitched stage of the run
if [ -n "${NETLIST:-}" ]; then
  [ -f "$NETLIST" ] || fail "no netlist $NETLIST"
  netlist=$NETLIST
  work=build/own_checks/scan_shift/$(basename "$NETLIST" .v)
  mkdir -p "$work"
else
  if [ -z "$stage" ]; then
    for candidate in routed cts placed chains; do
      if [ -f "$run/$candidate.odb" ]; then
        stage=$candidate
        break
      fi
    done
  fi
  [ -n "$stage" ] && [ -f "$run/$stage.odb" ] || fail "no stitched database in $run"
  work=build/own_checks/scan_shift/$(basename "$run")_$stage
  netlist=$work/$stage.v
  mkdir -p "$work"
  echo "run_scan_shift: writing $netlist from $run/$stage.odb"
  printf 'read_db %s\nwrite_verilog %s\n' "$run/$stage.odb" "$netlist" > "$work/write_netlist.tcl"
  openroad -exit -no_init -threads 4 -log "$work/write_netlist.log" "$work/write_netlist.tcl" > /dev/null ||
    fail "openroad could not write the netlist (see $work/write_netlist.log)"
fi
echo "run_scan_shift: netlist $netlist"

# Read the chains that stitching reported: bit, clock and flop count
[ -f "$chains" ] || fail "no chain description $chains"
mapfile -t described < <(awk '$1 == "chain" && $3 == "on" && $6 == "flops" { print $2, $4, $5 }' "$chains" | sort -n)
[ "${#described[@]}" -eq 8 ] || fail "$chains describes ${#described[@]} chains, not 8"
plusargs=()
declare -A clock_of length_of
for line in "${described[@]}"; do
  read -r bit clock count <<< "$line"
  [ -z "${length_of[$bit]:-}" ] || fail "chain $bit is described twice in $chains"
  clock_of[$bit]=$clock
  length_of[$bit]=$count
  plusargs+=("+length$bit=$count")
  echo "run_scan_shift: chain $bit on $clock, $count flops"
done
for bit in 0 1 2 3 4 5 6 7; do
  [ -n "${length_of[$bit]:-}" ] || fail "chain $bit is missing from $chains"
done

# Refuse falling-edge scan flops, whose half-cycle capture the testbench does not count
if grep -q '\.CLK_N(' "$netlist"; then
  fail "the netlist has falling-edge flops, which this testbench does not time"
fi

# Stub the SRAMs, which are on no chain
for master in sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8; do
  [ -f "$srams/$master.v" ] || fail "no kit model $srams/$master.v"
  awk '/^module / { keep = 1 } keep && /^ *reg / { print "endmodule"; exit } keep' "$srams/$master.v"
done > "$work/sram_stubs.v"

# Build the simulation with the kit's functional cell models
echo "run_scan_shift: building with $(iverilog -V 2>&1 | head -n 1)"
if ! iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s scan_shift_tb -o "$work/scan_shift.vvp" \
  "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$work/sram_stubs.v" "$netlist" tests/scan_shift_tb.sv \
  > "$work/build.log" 2>&1; then
  tail -n 20 "$work/build.log"
  fail "Icarus could not build the simulation (see $work/build.log)"
fi
echo "run_scan_shift: built in $((SECONDS - start)) s"

# Shift every chain, with a time limit so that a hung run fails
status=0
timeout "${SCAN_TIMEOUT:-3600}" vvp -n "$work/scan_shift.vvp" "${plusargs[@]}" 2>&1 | tee "$work/simulate.log" || status=$?
echo "run_scan_shift: simulated in $((SECONDS - start)) s"

# Stop here if the simulation ended before the testbench gave its verdict
if ! grep -q -E "^scan_shift: (PASS|FAIL), " "$work/simulate.log"; then
  fail "the simulation ended with status $status before its verdict (see $work/simulate.log)"
fi

# Report each chain's verdict
failed=0
for bit in 0 1 2 3 4 5 6 7; do
  verdict=$(grep -m 1 "^scan_shift: chain $bit " "$work/simulate.log" | awk '{ print $4 }' | tr -d ,)
  echo "run_scan_shift: chain $bit on ${clock_of[$bit]}, ${length_of[$bit]} flops: ${verdict:-not judged}"
  [ "$verdict" = PASS ] || failed=$((failed + 1))
done
if [ "$status" -ne 0 ] || [ "$failed" -ne 0 ] || ! grep -q "^scan_shift: PASS" "$work/simulate.log"; then
  echo "run_scan_shift: FAIL, see $work/simulate.log"
  echo "END run_scan_shift: $((failed > 0 ? failed : 1)) failed"
  exit 1
fi
echo "run_scan_shift: PASS"
echo "END run_scan_shift: 0 failed"
