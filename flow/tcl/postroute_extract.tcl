# Extraction of the detailed route for the postroute stage
# Extraction changes the wires in the session's database (the router's
# patches are dropped, and the router then stopped on non-orthogonal wires,
# DRT-1010), so it runs in a session of its own, whose database is not
# written, once for each corner. FLOW_EXTRACT_CORNER names the corner, which
# extract_corner.tcl extracts with the kit's rules that sign-off reads at
# that corner. The platform's one nominal model reads less than sign-off at
# ss: on the layout of 7db3406 the finishing stage read -0.08 ns of setup
# with it where sign-off read -0.287 ns, and 17 SRAM address pins of lane 1
# slewed over 1.5 ns at ss that the repair had kept under 1.2 ns.
# FLOW_POSTROUTE_INPUT and FLOW_POSTROUTE_OUTPUT name the stage read and the
# stage written: droute and postroute for the first pass, postroute and
# postroute2 for the second, postroute2 and postroute3 for the third
# (flow/flow.mk).

source flow/tcl/setup.tcl
source flow/tcl/extract_corner.tcl
set ::clock_tree_built 1
set input [expr {[info exists ::env(FLOW_POSTROUTE_INPUT)] ? $::env(FLOW_POSTROUTE_INPUT) : "droute"}]
set output [expr {[info exists ::env(FLOW_POSTROUTE_OUTPUT)] ? $::env(FLOW_POSTROUTE_OUTPUT) : "postroute"}]
set corner $::env(FLOW_EXTRACT_CORNER)
open_stage $input
file mkdir $flow_build/$output
extract_corner $corner $flow_build/$output/$input.$corner.spef
