#!/bin/bash
# Four-state reset simulation
set -euo pipefail

if [ $# -ne 2 ]; then
  echo "usage: scripts/four_state.sh DATABASE OUTPUT_DIR" >&2
  exit 2
fi
database=$1
out=$2
cell_views=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sram_views=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog
rm -rf "$out"
mkdir -p "$out"

# Write the netlist
echo "four_state: writing the netlist of $database"
echo "read_db $database; write_verilog $out/mer_top.v" |
  openroad -no_init -no_splash -exit -threads "${THREADS:-3}" > "$out/netlist.log" 2>&1 ||
  { cat "$out/netlist.log"; exit 1; }

# Copy the SRAM models
# Icarus rejects the array that the models use before declaring it, so the
# declaration is moved up. The message on every access is turned off.
for ram in sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8; do
  awk '/^reg .* mem \[/ {next} {print} /parameter T_HOLD/ {print "  reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];"}' \
    "$sram_views/$ram.v" | sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' > "$out/$ram.v"
done

# Build with the cell and SRAM models of the PDK
echo "four_state: building with Icarus"
start=$SECONDS
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -o "$out/four_state_tb.vvp" -s four_state_tb \
  "$cell_views/primitives.v" "$cell_views/sky130_fd_sc_hd.v" \
  "$out/sky130_sram_2kbyte_1rw1r_32x512_8.v" "$out/sky130_sram_1kbyte_1rw1r_8x1024_8.v" \
  "$out/mer_top.v" tests/four_state/four_state_tb.sv > "$out/build.log" 2>&1 ||
  { tail -20 "$out/build.log"; exit 1; }
echo "four_state: built in $((SECONDS - start)) s"

# Run from reset
start=$SECONDS
vvp -n "$out/four_state_tb.vvp" | tee "$out/run.log"
echo "four_state: simulated in $((SECONDS - start)) s"
grep -q '^FOUR STATE PASS' "$out/run.log"
