# Global placement

source flow/tcl/setup.tcl
open_stage taps
set block [ord::get_db_block]

# Place without pins
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
global_placement -skip_io -density 0.55

# Place pins again
# The regions were stored at the floorplan, and the cells now pull each pin
# to its place within them.
foreach {region names} [[odb::dbStringProperty_find $block pin_groups] getValue] {
  set_io_pin_constraint -region $region -pin_names $names
}
place_pins -hor_layers met3 -ver_layers met2 -min_distance 1 -min_distance_in_tracks -corner_avoidance 0

# Place with routability
# Timing-driven iterations rebuffer every net of the design, about 30 minutes
# each at 88,000 cells, so this pass is routability-driven only and timing is
# repaired after stitching. It starts from the first pass, because a fresh
# routability pass diverged in the capture corridor (GPL-0307).
global_placement -incremental -routability_driven -density 0.55
estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage global
