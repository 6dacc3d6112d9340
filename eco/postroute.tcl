# ECO repair on its own routed wires

source eco/setup.tcl
source flow/tcl/routed_repair.tcl
source flow/tcl/routed_route.tcl
source flow/tcl/limit_repair.tcl
open_eco_stage $eco_build/antenna/antenna.odb
set block [ord::get_db_block]
set folder $eco_build/postroute

# Read the first pass's extracted wires
read_spef -corner slow $folder/antenna.slow.spef
read_spef -corner fast $folder/antenna.fast.spef
report_eco_timing "first pass, routed"

# Tighten the transition limit
# The first pass timed the nets that it changed on placement estimates, and
# their routes came out longer: on the base of a83b2b5 its own timing left
# no slew miss and -0.234 ns of setup, and sign-off of its route read 379
# pins over 1.0 ns at ss (a resized a221oi_2 in lane 1's u_square slewing
# 2.113 ns on a net of two pins 42 um apart) and -1.290 ns. This pass
# repairs on those routed wires at 0.9 ns and with 0.25 ns of setup margin,
# because it too times the nets that it changes on placement estimates.
set_max_transition 0.9 [current_design]
report_eco_timing "first pass, routed, at 0.9 ns"

# Record the routed database
set masters [cell_masters $block]
set pins [net_pins $block]

# Hold the clock tree
hold_clock_tree $block 1
keep_clock_sinks $block

# Repair on the routed wires
# As in the first pass, buffers are not removed (GRT-0703) and changed nets
# are timed on placement estimates.
global_route -start_incremental
est::set_parasitics_src placement
repair_design
report_eco_timing "after transition repair"
repair_limit_nets $folder/limits.rpt 3 40 20
report_eco_timing "after the nets over a limit"
repair_timing -setup -setup_margin 0.25 -max_passes 6 -repair_tns 100 -skip_gate_cloning -skip_buffer_removal
report_eco_timing "after setup repair"
repair_timing -hold -hold_margin 0.0
report_eco_timing "after hold repair"

# Release the clock tree
hold_clock_tree $block 0

# Legalize and route the changed nets
legalize_changed_cells $block $masters
destroy_changed_wires $block $pins
global_route -end_incremental -allow_congestion -verbose
global_connect
set route_iterations $::env(ECO_ROUTE_ITERATIONS)
route_until_clean $block [list -droute_end_iter $route_iterations -drc_report_iter_step 1 -verbose 1 \
  -output_drc $folder/drc.rpt -output_maze $folder/maze.log] $::env(ECO_ROUTE_ROUNDS)

# Repair antennas on the new wires
repair_antennas_in_rounds $block $folder $::env(ECO_ANTENNA_ROUNDS) $::env(ECO_ANTENNA_ITERATIONS) $::env(ECO_ROUTE_ROUNDS)
global_connect

save_eco_stage postroute
