# Repair after detailed routing
# The global route's wire estimate and the extraction of the routed wires
# differ: on the 6fab9f0 layout, setup at ss went from +0.01 ns after the
# global-route repair to -0.470 ns at sign-off, hold from +0.06 ns at ff to
# -0.077 ns, and 62 slew and 20 capacitance misses appeared at ss. This stage
# extracts the routed wires, repairs transitions, capacitance, setup and hold
# on them with the clock tree held, legalizes only the new and resized cells,
# and routes the nets that changed.

source flow/tcl/setup.tcl
source flow/tcl/routed_repair.tcl
set ::clock_tree_built 1
open_stage droute
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set_routing_layers -signal met1-met4 -clock met3-met4
set folder $flow_build/postroute
file mkdir $folder

# Extract the routed wires
# The ORFS rules for sky130hd hold one nominal model, so both corners read
# the same SPEF. Sign-off extracts each corner with its own rules, which the
# margins below allow for.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $folder/droute.spef
read_spef -corner slow $folder/droute.spef
read_spef -corner fast $folder/droute.spef

proc report_routed {label} {
  puts "timing $label"
  report_worst_slack -max
  report_tns
  report_worst_slack -min
  report_tns -min
  # The fanout count crashes this OpenROAD (CheckFanouts), and the SDC sets
  # no fanout limit, so only slew and capacitance are counted.
  puts "$label: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
}
report_routed "routed database"
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end > $folder/setup_before.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end > $folder/hold_before.rpt

# Record the routed database
set masters [cell_masters $block]
set pins [net_pins $block]
set cells_before [llength [$block getInsts]]

# Hold the clock tree
hold_clock_tree $block 1
keep_clock_sinks $block

# Start the incremental global route
# The guides stage's layer adjustments are used again, so that the new
# guides take the same room as the detailed route's.
set_global_routing_layer_adjustment met1 0.2
set_global_routing_layer_adjustment met2 0.15
set_global_routing_layer_adjustment met3 0.05
set_global_routing_layer_adjustment met4 0.05
global_route -start_incremental

# Repair transitions and capacitance, then setup, then hold
# Sign-off extracts more at ss than this nominal extraction: on the 6fab9f0
# layout the finishing stage read -0.27 ns of setup where sign-off read
# -0.470 ns, and hold -0.08 ns at ff where sign-off read -0.077 ns. Setup is
# therefore repaired with 250 ps of margin and hold with 50 ps, the hold
# margin of the stages before. Slew is repaired 20% below the 1.5 ns limit
# and capacitance 10% below the pins' limits, for the same reason.
repair_design -slew_margin 20 -cap_margin 10
report_routed "after transition repair"
repair_timing -setup -setup_margin 0.25 -max_passes 10 -repair_tns 100
report_routed "after setup repair"
repair_timing -hold -hold_margin 0.05
report_routed "after hold repair"

# Release the clock tree
hold_clock_tree $block 0

# Legalize and route the changed nets
legalize_changed_cells $block $masters
destroy_changed_wires $block $pins
global_route -end_incremental -allow_congestion -verbose
puts "cells: $cells_before before the repair, [llength [$block getInsts]] after"

# Detailed route
# The router starts from the kept wires and the new guides. It stops by
# itself at zero markers, and the bound only ends a route that stalls.
set route_iterations [expr {[info exists ::env(FLOW_POSTROUTE_ITERATIONS)] ? $::env(FLOW_POSTROUTE_ITERATIONS) : 20}]
set route_options [list -droute_end_iter $route_iterations -drc_report_iter_step 1 -verbose 1 \
  -output_drc $folder/drc.rpt -output_maze $folder/maze.log]
route_with_access_retry $block $route_options 12

# Repair antennas on the new wires
repair_routed_antennas $block $folder $route_options $route_iterations
global_connect

save_stage postroute
