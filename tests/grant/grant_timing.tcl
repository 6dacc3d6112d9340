# Grant unit timing with buffered fanout and no wires

set netlist $::env(GRANT_BUILD)/synth_lanes$::env(LANES)
set repair [expr {[info exists ::env(GRANT_REPAIR)] ? $::env(GRANT_REPAIR) : "plain"}]
set out $netlist/$repair
file mkdir $out
set pdk $::env(PDK_ROOT)/sky130A/libs.ref
set_thread_count 3

# Drop the library's default wire load so that only cell delays count
puts "grant timing: preparing a library copy without wire load"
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
puts "grant timing: reading views and netlist"
read_lef $pdk/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $pdk/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
read_lef $pdk/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_8x1024_8.lef
read_liberty $out/ss_no_wire_load.lib
read_liberty $pdk/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_8x1024_8_TT_1p8V_25C.lib
read_verilog $netlist/mer_grant_profile.v
link_design mer_grant_profile

# Core clock and the neighbouring units' flops
create_clock -name core_clk -period 12.195 [get_ports clk]
set_clock_uncertainty -setup 0.37 [get_clocks core_clk]
set_input_delay 2.0 -clock core_clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 2.0 -clock core_clk [all_outputs]

# Buffer fanout as the lane check does, or by gain as placement would,
# because without locations the plain repair leaves fanouts of several
# hundred in place
puts "grant timing: buffering high-fanout nets ($repair)"
set_max_fanout 16 [current_design]
if {$repair eq "gain"} {
  repair_design -pre_placement
} else {
  repair_design
}
puts "grant timing: writing reports"
report_checks -path_delay max -group_path_count 1 -fields {net fanout} -digits 3 > $out/timing_worst.txt

# List the endpoints of each path class, with the profile SRAMs apart
set flops [get_pins -of_objects [get_cells -filter "ref_name =~ sky130_fd_sc_hd__*df*"] -filter "name == CLK"]
set macros [get_pins -of_objects [get_cells -hierarchical *u_ram] \
  -filter "direction == input && name =~ clk*"]
set captures [all_registers -data_pins]
set inputs [delete_from_list [all_inputs] [get_ports clk]]
report_checks -path_delay max -from $flops -to $captures -group_path_count 1 -fields {fanout} -digits 3 \
  > $out/timing_worst_internal.txt
report_checks -path_delay max -from $flops -to $captures -group_path_count 20000 -endpoint_path_count 1 \
  -format end -digits 3 > $out/timing_internal.txt
report_checks -path_delay max -from $macros -group_path_count 20000 -endpoint_path_count 1 \
  -format end -digits 3 > $out/timing_macros.txt
report_checks -path_delay max -from $inputs -group_path_count 20000 -endpoint_path_count 1 \
  -format end -digits 3 > $out/timing_inputs.txt
report_checks -path_delay max -from $flops -to [all_outputs] -group_path_count 20000 -endpoint_path_count 1 \
  -format end -digits 3 > $out/timing_outputs.txt
report_wns > $out/timing_summary.txt
report_tns >> $out/timing_summary.txt
report_design_area >> $out/timing_summary.txt
puts "grant timing: done"
