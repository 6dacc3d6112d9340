# Clock tree

source flow/tcl/setup.tcl
open_stage repair
set_wire_rc -signal -layer met2
set_wire_rc -clock -layer met3

# Build the trees
# The root nets get no non-default rule, because repair after a tree with
# rules stopped on ODB-0445 and the global router on GRT-0183. The SRAM
# clk0 and clk1 pins are sinks of the core_clk tree.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -apply_ndr none
report_cts

# Read the constraints again
# Port delays now count from the mean arrival at the registers.
set ::clock_tree_built 1
read_sdc flow/sdc/mer.sdc
unset_case_analysis [get_ports {test_mode scan_en}]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Legalize the tree
join_capture_group
detailed_placement -max_displacement {2000 400}
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_worst_slack -min
report_clock_skew

# Repair setup
repair_timing -setup -setup_margin 0.0 -max_passes 6 -repair_tns 20

# Repair hold at both corners
# Hold is repaired with 50 ps to spare, because a later ECO raises the hold
# uncertainty from 40 to 60 ps and 30 ps must still be left after it.
repair_timing -hold -hold_margin 0.05

# Legalize
join_capture_group
detailed_placement -max_displacement {2000 400}
check_placement -verbose
global_connect
save_stage cts

# Report
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -violators
report_design_area
