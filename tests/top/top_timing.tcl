# Top-level timing with buffered fanout and no wires

set netlist $::env(TOP_NETLIST)
set out $::env(TOP_BUILD)
set repair [expr {[info exists ::env(TOP_REPAIR)] ? $::env(TOP_REPAIR) : "plain"}]
set pdk $::env(PDK_ROOT)/sky130A/libs.ref
set srams {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8}
file mkdir $out
set_thread_count 4

# Drop the cell library's default wire load so that only cell delays count
puts "top timing: preparing library copies"
set source [open $pdk/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib r]
set copy [open $out/ss_no_wire_load.lib w]
while {[gets $source line] >= 0} {
  if {![string match "*default_wire_load*" $line]} {
    puts $copy $line
  }
}
close $source
close $copy

# Drop the SRAMs' 40 ps transition limit, as the flow's views do
foreach sram $srams {
  set source [open $pdk/sky130_sram_macros/lib/${sram}_TT_1p8V_25C.lib r]
  set copy [open $out/$sram.lib w]
  while {[gets $source line] >= 0} {
    if {![regexp {max_transition\s*:\s*0\.04\s*;} $line]} {
      puts $copy $line
    }
  }
  close $source
  close $copy
}

# Read the views
puts "top timing: reading views and $netlist"
read_lef $pdk/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $pdk/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
foreach sram $srams {
  read_lef $pdk/sky130_sram_macros/lef/$sram.lef
}
read_liberty $out/ss_no_wire_load.lib
foreach sram $srams {
  read_liberty $out/$sram.lib
}
read_verilog $netlist
link_design mer_top

# Constrain the functional mode with the flow's constraints
set ::MER_MODE func
read_sdc flow/sdc/mer.sdc

# Buffer fanout as the unit checks do, or by gain as placement would
puts "top timing: buffering high-fanout nets ($repair)"
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe_p_* */sky130_fd_sc_hd__probec_p_* */sky130_fd_sc_hd__lpflow_*}]
set_max_fanout 16 [current_design]
if {$repair eq "gain"} {
  repair_design -pre_placement
} else {
  repair_design
}

# Report the worst path, every endpoint and the summary
puts "top timing: writing reports to $out"
report_checks -path_delay max -group_path_count 1 -fields {net fanout} -digits 3 > $out/timing_worst.txt
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -format end -digits 3 \
  > $out/timing_endpoints.txt
report_checks -path_delay max -from [get_clocks core_clk] -to [get_clocks core_clk] -group_path_count 5 \
  -endpoint_path_count 1 -fields {net fanout} -digits 3 > $out/timing_core.txt
report_wns -digits 3 > $out/timing_summary.txt
report_tns -digits 3 >> $out/timing_summary.txt
report_design_area >> $out/timing_summary.txt
puts "top timing: done"
