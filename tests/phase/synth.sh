#!/usr/bin/env bash
# Synthesize one unit alone and time its worst stage at the slow corner
set -euo pipefail

top=$1
shift
out=build/phase/synth
lib=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
mkdir -p "$out"

# The flow's speed script, then buffering and sizing so that fanout does not
# hide the logic depth of a stage.
script=$out/abc_buffered.script
cat "$FLOW_HOME/scripts/abc_speed.script" > "$script"
printf 'buffer -p -N 12\nupsize\ndnsize\n' >> "$script"

echo "synth: $top from $*"
yosys -q -l "$out/$top.yosys.log" -p "
  read_slang $* --top $top
  synth -top $top -flatten -extra-map $FLOW_HOME/platforms/common/lcu_kogge_stone.v
  dfflibmap -liberty $lib
  abc -D 12195 -liberty $lib -script $script
  opt_clean
  tee -o $out/$top.stat.txt stat -liberty $lib
  write_verilog -noattr $out/$top.v
"
grep -E " cells$|Chip area" "$out/$top.stat.txt" | head -2

echo "synth: timing $top at ss_100C_1v60, 12.195 ns"
sta -no_init -exit <<STA | tee "$out/$top.sta.txt" | grep -E "^Startpoint|^Endpoint|slack|data arrival"
set_thread_count 4
read_liberty $lib
read_verilog $out/$top.v
link_design $top
create_clock -name clk -period 12.195 [get_ports clk]
set_input_delay 0 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 0 -clock clk [all_outputs]
report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] -fields {fanout}
report_checks -path_delay max -from [all_inputs] -fields {fanout}
STA
