# Extraction of the detailed route for the postroute stage
# Extraction changes the wires in the session's database (the router's
# patches are dropped, and the router then stopped on non-orthogonal wires,
# DRT-1010), so it runs in a session of its own, whose database is not
# written. The ORFS rules for sky130hd hold one nominal model.

source flow/tcl/setup.tcl
set ::clock_tree_built 1
open_stage droute
file mkdir $flow_build/postroute
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_build/postroute/droute.spef
puts "parasitics written to $flow_build/postroute/droute.spef"
