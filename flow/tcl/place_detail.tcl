# Repair and detailed placement

source flow/tcl/setup.tcl
open_stage stitch

# Buffer ports
# Name the buffer, because the resizer otherwise picks a delay cell.
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_2

# Give each tie load its own tie cell
# Synthesis leaves one conb_1 driving hundreds of constant inputs (a 4.6 ns
# slew on 347 loads), which repair_design does not split.
set tie_library [get_name [get_property [lindex [get_lib_cells */sky130_fd_sc_hd__conb_1] 0] library]]
foreach port {LO HI} {
  repair_tie_fanout -separation 5 $tie_library/sky130_fd_sc_hd__conb_1/$port
}

# Repair slew, capacitance and fanout
repair_design

# Keep capture buffers in the corridor
join_capture_group

# Legalize
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement -max_displacement {2000 400}
check_placement -verbose

# Connect supplies of new cells
global_connect

# Report
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
check_setup -verbose

save_stage place
