# Time a flow stage's database as sign-off extracts it
# Extracts the stage's routed wires at the slow corner with the kit's max
# rules and at the fast corner with its min rules (flow/tcl/extract_corner.tcl),
# and reports setup, hold, the slew and capacitance misses and the worst
# endpoints. The database is not written. Run by hand from the repository's
# root, outside CI:
#
#   FLOW_BUILD_DIR=build/flow EVAL_STAGE=postroute2 EVAL_OUT=/tmp/postroute2 \
#     openroad -no_init -no_splash -exit -threads 4 scripts/corner_timing.tcl
#
# EVAL_STAGE names the stage under FLOW_BUILD_DIR and EVAL_OUT the prefix of
# the two SPEF files that it writes.
source flow/tcl/setup.tcl
source flow/tcl/extract_corner.tcl
set ::clock_tree_built 1
open_stage $::env(EVAL_STAGE)
extract_corner slow $::env(EVAL_OUT).slow.spef
extract_corner fast $::env(EVAL_OUT).fast.spef
read_spef -corner slow $::env(EVAL_OUT).slow.spef
read_spef -corner fast $::env(EVAL_OUT).fast.spef
set_propagated_clock [all_clocks]
puts "EVAL $::env(EVAL_STAGE)"
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
puts "slew [sta::max_slew_violation_count] cap [sta::max_capacitance_violation_count]"
report_checks -path_delay max -group_path_count 8 -endpoint_path_count 1 -format end
report_check_types -max_slew -violators
