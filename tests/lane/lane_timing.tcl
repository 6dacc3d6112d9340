# Lane timing with buffered fanout and no wires

set out $::env(LANE_BUILD)/synth_lanes$::env(LANES)
set pdk $::env(PDK_ROOT)/sky130A/libs.ref
set_thread_count 4

# Drop the library's default wire load so that only cell delays count
puts "lane timing: preparing a library copy without wire load"
set source [open $pdk/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib r]
set copy [open $out/ss_no_wire_load.lib w]
while {[gets $source line] >= 0} {
  if {![string match "*default_wire_load*" $line]} {
    puts $copy $line
  }
}
close $source
close $copy

# Read the views
puts "lane timing: reading views and netlist"
read_lef $pdk/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $pdk/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
read_lef $pdk/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_liberty $out/ss_no_wire_load.lib
read_liberty $pdk/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_verilog $out/mer_lane.v
link_design mer_lane

# Core clock and the neighbouring units' flops
create_clock -name core_clk -period 12.195 [get_ports clk]
set_clock_uncertainty -setup 0.37 [get_clocks core_clk]
set_input_delay 2.0 -clock core_clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 2.0 -clock core_clk [all_outputs]

# Buffer fanout as placement would, then report
puts "lane timing: buffering high-fanout nets"
set_max_fanout 16 [current_design]
repair_design
puts "lane timing: writing reports"
report_checks -path_delay max -group_path_count 1 -fields {net fanout} -digits 3 > $out/timing_worst.txt
report_checks -path_delay max -group_path_count 20000 -endpoint_path_count 1 -format end -digits 3 > $out/timing_endpoints.txt
report_wns > $out/timing_summary.txt
report_tns >> $out/timing_summary.txt
report_design_area >> $out/timing_summary.txt
puts "lane timing: done"
