# Extraction of the detailed route for the postroute stage
# Extraction changes the wires in the session's database (the router's
# patches are dropped, and the router then stopped on non-orthogonal wires,
# DRT-1010), so it runs in a session of its own, whose database is not
# written. The ORFS rules for sky130hd hold one nominal model.
# FLOW_POSTROUTE_INPUT and FLOW_POSTROUTE_OUTPUT name the stage read and the
# stage written: droute and postroute for the first pass, postroute and
# postroute2 for the second (flow/flow.mk).

source flow/tcl/setup.tcl
set ::clock_tree_built 1
set input [expr {[info exists ::env(FLOW_POSTROUTE_INPUT)] ? $::env(FLOW_POSTROUTE_INPUT) : "droute"}]
set output [expr {[info exists ::env(FLOW_POSTROUTE_OUTPUT)] ? $::env(FLOW_POSTROUTE_OUTPUT) : "postroute"}]
open_stage $input
file mkdir $flow_build/$output
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_build/$output/$input.spef
puts "parasitics written to $flow_build/$output/$input.spef"
