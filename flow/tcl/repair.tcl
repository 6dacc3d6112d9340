# Timing repair after placement

source flow/tcl/setup.tcl
open_stage place

# Estimate wires from the placement
# Signals are estimated on met2 and the clock on met3, the layers the channels
# route on.
set_wire_rc -signal -layer met2
set_wire_rc -clock -layer met3
estimate_parasitics -placement
report_worst_slack -max
report_tns

# Repair slew, capacitance and long wires
# Wires past 800 um get buffers, because a weak gate on a channel-long net
# otherwise sets the worst paths.
repair_design -max_wire_length 800
estimate_parasitics -placement
report_worst_slack -max
report_tns

# Repair setup on the worst fifth of the violating endpoints
repair_timing -setup -setup_margin 0.0 -max_passes 6 -repair_tns 20

# Keep capture buffers in the corridor
join_capture_group

# Legalize
# Long-wire buffers can land over a macro, farther from a free row than the
# default search reaches, so the search is widened.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement -max_displacement {2000 400}
check_placement
global_connect

# Report the functional mode at the slow corner
estimate_parasitics -placement
set_case_analysis 0 [get_ports {test_mode scan_en}]
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 3
report_design_area

save_stage repair
