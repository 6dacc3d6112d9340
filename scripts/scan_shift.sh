#!/bin/bash
# Scan shift simulation
set -euo pipefail

if [ $# -ne 2 ]; then
  echo "usage: scripts/scan_shift.sh DATABASE OUTPUT_DIR" >&2
  exit 2
fi
database=$1
out=$2
threads=${THREADS:-3}
cell_lib=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
sram_views=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog
rm -rf "$out"
mkdir -p "$out"

# Write the netlist and trace the chains
MER_SCAN_DB=$database MER_SCAN_OUT=$out openroad -no_init -no_splash -exit -threads "$threads" \
  -log "$out/trace.log" scripts/scan_chains.tcl > /dev/null || { cat "$out/trace.log"; exit 1; }
grep -v '^\[' "$out/trace.log"

# Write cell models
# The Liberty functions model every cell except the clock gate, which has a
# model of its own. The SRAMs are left empty because no chain passes them.
echo "scan_shift: cell models from $(basename "$cell_lib")"
yosys -q -p "read_liberty -ignore_miss_func $cell_lib; write_verilog -noattr $out/cells.v;
  design -reset; read_verilog -lib $sram_views/sky130_sram_2kbyte_1rw1r_32x512_8.v $sram_views/sky130_sram_1kbyte_1rw1r_8x1024_8.v;
  write_verilog -noattr -blackboxes $out/srams.v"

# Build the testbench
echo "scan_shift: building with Verilator"
start=$SECONDS
verilator --binary --timing --timescale 1ns/1ps -j "$threads" -Wno-fatal -Wno-lint -Wno-style --top-module scan_tb \
  -Mdir "$out/obj" -o scan_tb "$out/mer_top.v" "$out/cells.v" "$out/srams.v" \
  tests/scan/sky130_fd_sc_hd__sdlclkp_4.sv tests/scan/scan_tb.sv > "$out/build.log" 2>&1 ||
  { tail -20 "$out/build.log"; exit 1; }
echo "scan_shift: built in $((SECONDS - start)) s"

# Shift the patterns
start=$SECONDS
"$out/obj/scan_tb" +chains="$out/chains.txt" | tee "$out/run.log"
echo "scan_shift: simulated in $((SECONDS - start)) s"
grep -q '^SCAN SHIFT PASS' "$out/run.log"
