# ECO repair and incremental global route

source eco/setup.tcl
source flow/tcl/routed_repair.tcl
source flow/tcl/routed_route.tcl
set base_db $::env(ECO_BASE_DB)
set parasitics $::env(ECO_PARASITICS)
open_eco_stage $base_db
set block [ord::get_db_block]

# Read sign-off's parasitics
# The slow corner takes the maximum RC extraction and the fast corner the
# minimum one, as sign-off times them.
read_spef -corner slow $parasitics/ss_100C_1v60.spef
read_spef -corner fast $parasitics/ff_n40C_1v95.spef
report_eco_timing "base database, 60 ps hold uncertainty, 1.0 ns transition"

# Record the base
set base_cells [cell_places $block]
puts "base: [dict size $base_cells] standard cells, fill, decap and taps left out"
file mkdir $eco_build/repair
set record [open $eco_build/repair/base_cells.txt w]
dict for {name place} $base_cells {
  puts $record [list $name {*}$place]
}
close $record
remove_fillers
set base_masters [cell_masters $block]

# Record each net's pins
set base_pins [net_pins $block]

# Freeze the clock tree
hold_clock_tree $block 1
keep_clock_sinks $block

# Start the incremental global route
# The ECO routes only the changed nets globally. A whole global route
# first (route_globally_for_repair, as the postroute stage does) left the
# ECO route of 6fab9f0 with the same markers, iteration by iteration
# (13,527, 7,072, 6,884 with and without it), so it is left out here.
global_route -start_incremental

# Repair transitions and capacitance
# Transitions go first, because hold repair must see the final slews.
repair_design
report_eco_timing "after transition repair"

# Repair setup
# Buffers for transitions can lengthen paths, so setup is repaired before
# hold, which then keeps to the setup slack that is left.
# Setup is repaired by sizing and pin swaps only, because the base flow's
# repair after routing placed clones and split-load buffers far from their
# nets (flow/tcl/postroute.tcl).
repair_timing -setup -setup_margin 0.0 -max_passes 6 -repair_tns 100 -skip_gate_cloning -skip_buffering
report_eco_timing "after setup repair"

# Repair hold
repair_timing -hold -hold_margin 0.0 -verbose
report_eco_timing "after hold repair"

# Release the clock tree
hold_clock_tree $block 0

# Legalize the new and resized cells
legalize_changed_cells $block $base_masters
report_cell_changes "ECO" $base_cells [cell_places $block]

# Destroy the wires of changed nets
destroy_changed_wires $block $base_pins

# End the incremental global route
# Only the changed nets are routed, on a route whose overflow the guides
# stage had already checked, so congestion is allowed and reported.
global_route -end_incremental -allow_congestion -verbose
global_connect

save_eco_stage repair
