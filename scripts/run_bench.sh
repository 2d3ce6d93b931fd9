#!/usr/bin/env bash
# Testbench build and runs

set -euo pipefail

cd "$(dirname "$0")/.."
build=build/bench
kit=$build/kit
runs=(
  "+test=workload"
  "+test=registers"
  "+test=datapath +seed=3"
  "+test=capture"
  "+test=tap_pass"
  "+test=table_pass"
  "+test=auto"
  "+test=resets"
  "+test=reset_phase"
  "+test=capture_port"
  "+test=engine_reset"
  "+test=races"
)
period_ns=${PERIOD_NS:-12.5}
sram_x=0
if [ "${1:-}" = "--sram-x" ]; then
  sram_x=1
  shift
fi
only=${1:-}

# Keep the runs on the macro's own read behaviour apart from the kit model's
if [ "$sram_x" = 1 ]; then
  build=build/bench_sram_x
  kit=$build/kit
fi
mkdir -p "$kit" "$build/logs"

# Copy the kit models that the RTL instantiates
echo "run_bench: kit models into $kit"
sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
cp "$sram/sky130_sram_1kbyte_1rw1r_32x256_8.v" "$sram/sky130_sram_2kbyte_1rw1r_32x512_8.v" "$kit/"

# Silence the per-access messages of the SRAM models unless SRAM_VERBOSE=1, because they
# print four lines per cycle and slow the runs down.
if [ "${SRAM_VERBOSE:-0}" != 1 ]; then
  sed -i 's/^  parameter VERBOSE = 1 ;/  parameter VERBOSE = 0 ;/' "$kit"/sky130_sram_*.v
fi
# Return unknown data on the read port when the RW port writes the same word in the same
# cycle, as the macro does, instead of the kit model's race between its two blocks.
if [ "$sram_x" = 1 ]; then
  for model in "$kit"/sky130_sram_*.v; do
    perl -0pi -e 's/    if \(!csb1_reg\)\n       dout1 <= #\(DELAY\) mem\[addr1_reg\];/    if (!csb1_reg && !csb0_reg && !web0_reg && addr0_reg == addr1_reg)\n       dout1 <= #(DELAY) {DATA_WIDTH{1\x27bx}};\n    else if (!csb1_reg)\n       dout1 <= #(DELAY) mem[addr1_reg];/' "$model"
    if ! grep -q "addr0_reg == addr1_reg" "$model"; then
      echo "run_bench: read port of $model not found to change" >&2
      exit 1
    fi
  done
  echo "run_bench: SRAM models return unknown data on a write and read of one word"
fi
awk '/^primitive sky130_fd_sc_hd__udp_dlatch\$P \(/,/^endprimitive/' "$cells/primitives.v" > "$kit/udp_dlatch.v"

# Take the functional model without power pins, the third of the four in the kit file.
awk '/^module sky130_fd_sc_hd__sdlclkp_4 \(/ { n++; if (n == 3) keep = 1 }
     keep { print }
     keep && /^endmodule/ { exit }' "$cells/sky130_fd_sc_hd.v" > "$kit/sdlclkp_4.v"
if ! grep -q "endmodule" "$kit/sdlclkp_4.v" || ! grep -q "endprimitive" "$kit/udp_dlatch.v"; then
  echo "run_bench: clock gate model not found in the kit" >&2
  exit 1
fi

rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
obj=$build/obj

# Build another tap count from a copy of the top, since the bench overrides no parameter
if [ -n "${TAPS:-}" ]; then
  mkdir -p "$build/taps$TAPS"
  sed "s/parameter int TAPS = [0-9]*/parameter int TAPS = $TAPS/" rtl/xpic_tx.sv > "$build/taps$TAPS/xpic_tx.sv"
  if ! grep -q "parameter int TAPS = $TAPS\b" "$build/taps$TAPS/xpic_tx.sv"; then
    echo "run_bench: no TAPS parameter to set in rtl/xpic_tx.sv" >&2
    exit 1
  fi
  rtl=${rtl/rtl\/xpic_tx.sv/$build/taps$TAPS/xpic_tx.sv}
  obj=$build/obj_taps$TAPS
  echo "run_bench: TAPS set to $TAPS in a copy of the top"
fi

# Build
echo "run_bench: verilator build"
# Let Verilator turn each unknown into random bits, since it simulates two states only
x_assign=()
if [ "$sram_x" = 1 ]; then
  x_assign=(--x-assign unique)
fi
verilator --binary --timing -j "${BENCH_JOBS:-4}" -Wno-fatal -Wno-lint -Wno-style "${x_assign[@]}" \
  --timescale 1ns/1ps --top-module xpic_tx_tb -Mdir "$obj" -o xpic_tx_tb \
  "$kit/udp_dlatch.v" "$kit/sdlclkp_4.v" \
  "$kit/sky130_sram_1kbyte_1rw1r_32x256_8.v" "$kit/sky130_sram_2kbyte_1rw1r_32x512_8.v" \
  $rtl model/xpic_model.sv tb/xpic_tx_tb.sv > "$build/logs/build.log" 2>&1 || {
  tail -40 "$build/logs/build.log" >&2
  echo "run_bench: build failed" >&2
  exit 1
}

# Run every entry and keep the verdict of each
failed=0
total_start=$(date +%s.%N)
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  if [ -n "$only" ] && [[ "$name" != *"$only"* ]]; then
    continue
  fi
  log="$build/logs/$name${TAPS:+,taps=$TAPS}.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$obj/xpic_tx_tb" $run ${EXTRA_PLUSARGS:-} "+period_ns=$period_ns" > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  verdict=$(grep -v '^- ' "$log" | tail -n 1)
  if [ "$verdict" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|^ERROR\|%Error" "$log"; then
    printf 'run_bench: %-24s pass  %6.2f s\n' "$name" "$seconds"
  else
    printf 'run_bench: %-24s FAIL  %6.2f s  (%s)\n' "$name" "$seconds" "$log"
    echo "FAIL $name${TAPS:+,taps=$TAPS}: $(grep -m 1 '^ERROR\|%Error' "$log" || echo "no BENCH PASS line")"
    grep -m 5 "^ERROR\|%Error" "$log" | sed 's/^/    /' || true
    failed=$((failed + 1))
  fi
  grep "^FIGURE" "$log" | sed 's/^/    /' || true
done
printf 'run_bench: all runs %.2f s\n' "$(echo "$(date +%s.%N) - $total_start" | bc)"

if [ "$failed" -ne 0 ]; then
  echo "run_bench: $failed runs failed"
  exit 1
fi
echo "run_bench: every run passed"
