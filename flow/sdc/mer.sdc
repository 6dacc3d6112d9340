# mer_top constraints

# Mode
# The mode comes from MER_MODE, as a Tcl or an environment variable, and is
# func when neither is set.
if {[info exists ::MER_MODE]} {
  set mode $::MER_MODE
} elseif {[info exists ::env(MER_MODE)]} {
  set mode $::env(MER_MODE)
} else {
  set mode func
}
if {$mode ni {func shift}} {
  error "unknown mode $mode"
}

# Core clock
if {$mode eq "func"} {
  create_clock -name core_clk -period 12.195 [get_ports core_clk]
  set_clock_uncertainty -setup 0.37 [get_clocks core_clk]
} else {
  create_clock -name core_clk -period 40.0 [get_ports core_clk]
  set_clock_uncertainty -setup 1.2 [get_clocks core_clk]
}
set_clock_uncertainty -hold 0.04 [get_clocks core_clk]

# Sample clock
if {$mode eq "func"} {
  create_clock -name sample_clk -period 9.7656 [get_ports sample_clk]
  set_clock_uncertainty -setup 0.293 [get_clocks sample_clk]
} else {
  create_clock -name sample_clk -period 40.0 [get_ports sample_clk]
  set_clock_uncertainty -setup 1.2 [get_clocks sample_clk]
}
set_clock_uncertainty -hold 0.04 [get_clocks sample_clk]

# Fabric clock
if {$mode eq "func"} {
  create_clock -name fabric_clk -period 20.0 [get_ports fabric_clk]
  set_clock_uncertainty -setup 0.6 [get_clocks fabric_clk]
} else {
  create_clock -name fabric_clk -period 40.0 [get_ports fabric_clk]
  set_clock_uncertainty -setup 1.2 [get_clocks fabric_clk]
}
set_clock_uncertainty -hold 0.04 [get_clocks fabric_clk]

# Test controls
if {$mode eq "func"} {
  # Hold test_mode low: clock gates follow their enables and the reset
  # synchronizers are in the path.
  set_case_analysis 0 [get_ports test_mode]
  # Hold scan_en low: every scan flop captures its functional input.
  set_case_analysis 0 [get_ports scan_en]
} else {
  # Hold test_mode high: clock gates are open and the reset synchronizers are
  # bypassed, so the reset ports reach every register directly.
  set_case_analysis 1 [get_ports test_mode]
  # Hold scan_en high: every scan flop loads from its chain neighbour.
  set_case_analysis 1 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Limits
set_max_transition 1.5 [current_design]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# Derate the SRAMs by 10% because their only Liberty view is typical, and the
# same view stands in at the slow and fast corners.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_8x1024_8}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_8x1024_8}]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set sample_outside [at_mean_arrival sample_clk]
set fabric_outside [at_mean_arrival fabric_clk]

# Subcarrier stream
set stream_inputs [get_ports {sc_tvalid sc_tdata[*] sc_tuser[*] sc_tlast}]
set stream_budget [expr {$mode eq "func" ? 4.9 : 10.0}]
set_input_delay {*}$core_outside -max $stream_budget $stream_inputs
set_input_delay {*}$core_outside -min 0.0 $stream_inputs
set_output_delay {*}$core_outside -max $stream_budget [get_ports sc_tready]
set_output_delay {*}$core_outside -min 0.0 [get_ports sc_tready]

# Grants
set grant_budget [expr {$mode eq "func" ? 6.1 : 10.0}]
set_input_delay {*}$core_outside -max $grant_budget [get_ports {gnt_valid gnt_data[*]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {gnt_valid gnt_data[*]}]
set_output_delay {*}$core_outside -max $grant_budget [get_ports gnt_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports gnt_ready]

# Report stream
set report_outputs [get_ports {rpt_tvalid rpt_tdata[*] rpt_tlast}]
set report_budget [expr {$mode eq "func" ? 5.5 : 10.0}]
set_input_delay {*}$core_outside -max $report_budget [get_ports rpt_tready]
set_input_delay {*}$core_outside -min 0.0 [get_ports rpt_tready]
set_output_delay {*}$core_outside -max $report_budget $report_outputs
set_output_delay {*}$core_outside -min 0.0 $report_outputs

# Capture bus
set capture_inputs [get_ports {cap_in_valid cap_in_data[*]}]
set capture_outputs [get_ports {cap_out_valid cap_out_data[*]}]
set_input_delay {*}$sample_outside -max [expr {$mode eq "func" ? 5.3 : 10.0}] $capture_inputs
set_input_delay {*}$sample_outside -min 0.0 $capture_inputs
set_output_delay {*}$sample_outside -max [expr {$mode eq "func" ? 4.9 : 10.0}] $capture_outputs
set_output_delay {*}$sample_outside -min 0.0 $capture_outputs

# AHB-Lite
# fabric_rst_n is released on a fabric_clk edge by the bus, so it is timed as
# a bus input, recovery and removal included.
set bus_inputs [get_ports {ahb_hsel ahb_hwrite ahb_hready ahb_haddr[*] ahb_htrans[*] ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] fabric_rst_n}]
set bus_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set bus_budget [expr {$mode eq "func" ? 9.0 : 10.0}]
set_input_delay {*}$fabric_outside -max $bus_budget $bus_inputs
set_input_delay {*}$fabric_outside -min 0.0 $bus_inputs
set_output_delay {*}$fabric_outside -max $bus_budget $bus_outputs
set_output_delay {*}$fabric_outside -min 0.0 $bus_outputs

# Scan chains
# Chains 0 to 7 run on core_clk, 8 on sample_clk and 9 on fabric_clk. In the
# functional mode the chain ends are ordinary flop inputs and outputs and take
# the stream budget of their clock. In shift the tester drives and strobes
# every port a quarter period from its clock.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set core_scan_budget [expr {$mode eq "func" ? 4.9 : 10.0}]
set sample_scan_budget [expr {$mode eq "func" ? 4.9 : 10.0}]
set fabric_scan_budget [expr {$mode eq "func" ? 9.0 : 10.0}]
set_input_delay {*}$core_outside -max $core_scan_budget $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max $core_scan_budget $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs
set_input_delay {*}$sample_outside -max $sample_scan_budget [get_ports {scan_in[8]}]
set_input_delay {*}$sample_outside -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$sample_outside -max $sample_scan_budget [get_ports {scan_out[8]}]
set_output_delay {*}$sample_outside -min 0.0 [get_ports {scan_out[8]}]
set_input_delay {*}$fabric_outside -max $fabric_scan_budget [get_ports {scan_in[9]}]
set_input_delay {*}$fabric_outside -min 0.0 [get_ports {scan_in[9]}]
set_output_delay {*}$fabric_outside -max $fabric_scan_budget [get_ports {scan_out[9]}]
set_output_delay {*}$fabric_outside -min 0.0 [get_ports {scan_out[9]}]

# Core and sample resets
if {$mode eq "func"} {
  # core_rst_n and sample_rst_n reach only the reset synchronizers and the
  # fabric copy of the core reset. Bound their delay instead of timing them
  # to a clock, and drop the hold check that no clock defines.
  set_max_delay 10.0 -ignore_clock_latency -from [get_ports {core_rst_n sample_rst_n}]
  set_false_path -hold -from [get_ports {core_rst_n sample_rst_n}]
} else {
  # Hold every reset inactive in shift, as the tester does: a reset during
  # shift would clear the chains.
  set_case_analysis 1 [get_ports {core_rst_n sample_rst_n fabric_rst_n}]
}

# Core and fabric crossing
# Every path between the two clocks ends in a two-flop synchronizer or in a
# register loaded only after a synchronized handshake. Bound the wire and
# logic delay to keep the bus bits close together, and drop the hold check
# between the unrelated clocks.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
