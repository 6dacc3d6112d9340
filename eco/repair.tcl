# ECO repair and incremental global route

source eco/setup.tcl
source flow/tcl/routed_repair.tcl
source flow/tcl/routed_route.tcl
source flow/tcl/limit_repair.tcl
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

# Estimate the changed nets from placement
# Without a parasitics source the resizer times every net that it changes
# with the Liberty wire load (EST-0027), that is without its wire: on the
# base of b2797ca the ECO's repair read -0.40 ns of setup and 384 slew
# misses, and sign-off of the routed ECO read -2.955 ns and 906 misses,
# through a cell that it had upsized onto a 91 um net. With the placement
# estimate, the nets that the repair leaves keep sign-off's extracted wires
# and the ones that it changes get their Steiner trees' wires
# (runs/eco.rst, "Parasitics of the changed nets").
est::set_parasitics_src placement

# Repair transitions and capacitance
# Transitions go first, because hold repair must see the final slews.
repair_design
report_eco_timing "after transition repair"

# Repair again the nets that still break a limit on their extracted wires
# On the base of b2797ca this took 191 pins over a limit to 7. The same
# margins on every net touched 10,973 cells there, above the 3%.
repair_limit_nets $eco_build/repair/limits.rpt 3 40 20
report_eco_timing "after the nets over a limit"

# Repair setup
# Buffers for transitions can lengthen paths, so setup is repaired before
# hold, which then keeps to the setup slack that is left.
# Setup is repaired by sizing, pin swaps and buffering, without clones,
# because the base flow's repair after routing legalized clones far from the
# cells that they copy (flow/tcl/postroute.tcl). Buffering was left out too
# while the changed nets had no wires in the session's timing; with the
# placement estimate it took the repair of b2797ca's base from -0.26 to
# -0.05 ns with 5 buffers.
#
# Buffers are not removed. On the base of a83b2b5 the setup repair stopped
# with GRT-0703 (no segment in the routing that connects to the pin
# position) after it had inserted its first buffers; the same session with
# -skip_buffer_removal ran to its end (runs/eco.rst, "ECO on the routed base
# of a83b2b5"). Removing a buffer joins two nets, whose routes the
# incremental global route would have to join at the buffer's place; that
# this is where it stops is likely, and was not traced in OpenROAD's source.
repair_timing -setup -setup_margin 0.0 -max_passes 6 -repair_tns 100 -skip_gate_cloning -skip_buffer_removal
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
