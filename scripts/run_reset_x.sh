#!/usr/bin/env bash
# Four-state reset check under Icarus

set -euo pipefail

cd "$(dirname "$0")/.."
build=build/bench/reset_x
kit=$build/kit
mkdir -p "$kit" "$build/unreset"

# Copy the kit models that the RTL instantiates
echo "run_reset_x: kit models into $kit"
sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
cp "$sram/sky130_sram_1kbyte_1rw1r_32x256_8.v" "$sram/sky130_sram_2kbyte_1rw1r_32x512_8.v" "$kit/"

# Drop the read messages, which name the memory before its declaration and stop Icarus.
sed -i 's/^  parameter VERBOSE = 1 ;/  parameter VERBOSE = 0 ;/; s/\$display(\$time," Reading %m.*);/;/' "$kit"/sky130_sram_*.v
awk '/^primitive sky130_fd_sc_hd__udp_dlatch\$P \(/,/^endprimitive/' "$cells/primitives.v" > "$kit/udp_dlatch.v"
awk '/^module sky130_fd_sc_hd__sdlclkp_4 \(/ { n++; if (n == 3) keep = 1 }
     keep { print }
     keep && /^endmodule/ { exit }' "$cells/sky130_fd_sc_hd.v" > "$kit/sdlclkp_4.v"
models=("$kit/udp_dlatch.v" "$kit/sdlclkp_4.v" "$kit/sky130_sram_1kbyte_1rw1r_32x256_8.v"
        "$kit/sky130_sram_2kbyte_1rw1r_32x512_8.v")
read -r -a rtl <<< "$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')"

# Simulate one set of sources and print the verdict line
simulate() {
  local name=$1
  shift
  if ! iverilog -g2012 -o "$build/$name.vvp" -s xpic_reset_x_tb "${models[@]}" "$@" tb/xpic_reset_x_tb.sv \
    > "$build/$name.build.log" 2>&1; then
    grep -v "sorry: constant selects" "$build/$name.build.log" >&2
    echo "run_reset_x: FAIL, Icarus could not build $name" >&2
    exit 1
  fi
  vvp -n "$build/$name.vvp" > "$build/$name.log" 2>&1 || true
  grep "^reset_x:" "$build/$name.log" | sed "s/^/  $name /"
  if ! grep -q -E "^reset_x: (PASS|FAIL)$" "$build/$name.log"; then
    echo "run_reset_x: FAIL, the simulation of $name stopped before its verdict (see $build/$name.log)" >&2
    exit 1
  fi
  tail -n 3 "$build/$name.log" | grep -q "^reset_x: PASS"
}

echo "run_reset_x: $(command -v iverilog)"
echo "run_reset_x: design as written"
if ! simulate design "${rtl[@]}"; then
  echo "run_reset_x: FAIL, an output is unknown after reset"
  echo "END run_reset_x: 1 failed"
  exit 1
fi

# Leave the DAC register of the predistorter unreset in a copy, which the check must catch
echo "run_reset_x: copy with the DAC register left unreset"
unreset=()
for f in "${rtl[@]}"; do
  cp "$f" "$build/unreset/"
  unreset+=("$build/unreset/$(basename "$f")")
done
sed -i "s/dac <= '0;/dac <= dac;/" "$build/unreset/xpic_predistort.sv"
if ! grep -q "dac <= dac;" "$build/unreset/xpic_predistort.sv"; then
  echo "run_reset_x: FAIL, the DAC reset to remove was not found"
  exit 1
fi
if simulate unreset "${unreset[@]}"; then
  echo "run_reset_x: FAIL, the unreset copy passed"
  echo "END run_reset_x: 1 failed"
  exit 1
fi
echo "run_reset_x: the unreset copy failed as it must"
echo "run_reset_x: PASS"
echo "END run_reset_x: 0 failed"
