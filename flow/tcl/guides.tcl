# Route guides

source flow/tcl/setup.tcl
set ::clock_tree_built 1
open_stage groute
set_propagated_clock [all_clocks]
file mkdir $flow_build/guides

# Route again for the detailed router
# The detailed router refuses guides that cross an overflowing cell
# (DRT-0352). The global-route stage leaves about 200 overflows at the mouths
# of the lane channels, and a route from scratch with these adjustments and
# 30 congestion iterations leaves none.
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.2
set_global_routing_layer_adjustment met2 0.15
set_global_routing_layer_adjustment met3 0.05
set_global_routing_layer_adjustment met4 0.05
set congestion_report $flow_build/guides/congestion.rpt
file delete $congestion_report
global_route -congestion_report_file $congestion_report -allow_congestion \
  -congestion_iterations 30 -verbose

# Count antenna violations
# The new route drops the stage's jumpers, which would change the layer
# usage after the overflow is counted. The diodes stay placed, and the round
# after detailed routing repairs what is left.
check_antennas -report_file $flow_build/guides/antennas.rpt

# Count the overflow
# An overflow stops the flow here, because the router would refuse it.
set overflow 0
if {[file exists $congestion_report]} {
  set report [open $congestion_report]
  foreach {match count} [regexp -all -inline {overflow:(\d+)} [read $report]] {
    incr overflow $count
  }
  close $report
}
puts "global route overflow: $overflow"
if {$overflow > 0} {
  error "global route overflows $overflow times, see $congestion_report"
}

save_stage guides

# Report timing with routed wires
estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
