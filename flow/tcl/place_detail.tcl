# Repair and detailed placement

source flow/tcl/setup.tcl
open_stage stitch

# Buffer ports
# Name the buffer, because the resizer otherwise picks a delay cell.
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_2

# Repair slew, capacitance and fanout
repair_design

# Keep capture buffers in the corridor
join_capture_group

# Legalize
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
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
