# Route guides

source flow/tcl/setup.tcl
set ::clock_tree_built 1
open_stage groute
set_propagated_clock [all_clocks]
file mkdir $flow_build/guides

# Route again for the detailed router
# The detailed router refuses guides that cross an overflowing cell
# (DRT-0352). The design is routed again from the start with 30 congestion
# iterations at the global-route stage's own layer derating, so that the
# guides see the capacity that the detailed router finds. The route is not
# allowed congestion, so the stage stops if the router's layer totals keep
# any overflow. Layer assignment weighs each net's wire resistance, which
# lifts long nets to met3 and met4.
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
set congestion_report $flow_build/guides/congestion.rpt
file delete $congestion_report
global_route -congestion_report_file $congestion_report \
  -congestion_iterations 30 -resistance_aware -verbose

# Count antenna violations
# The new route drops the stage's jumpers, which would change the layer
# usage after the overflow is counted. The diodes stay placed, and the round
# after detailed routing repairs what is left.
check_antennas -report_file $flow_build/guides/antennas.rpt

# Count congested guides
# The router marks a guide congested where its route still overflows, and
# the detailed router refuses the whole set if any guide is marked, so the
# flow stops here. The congestion report can still list gcells over their
# capacity when the layer totals show none, so it only locates them.
set guides 0
set congested 0
foreach net [[ord::get_db_block] getNets] {
  foreach guide [$net getGuides] {
    incr guides
    if {[$guide isCongested]} {
      incr congested
    }
  }
}
set listed 0
if {[file exists $congestion_report]} {
  set report [open $congestion_report]
  set listed [regexp -all {violation type} [read $report]]
  close $report
}
puts "route guides: $guides, congested: $congested, gcells listed in the congestion report: $listed"
if {$guides == 0} {
  error "the global route left no guides"
}
if {$congested > 0} {
  error "$congested route guides are congested, see $congestion_report"
}

save_stage guides

# Report the functional mode with routed wires
estimate_parasitics -global_routing
set_case_analysis 0 [get_ports {test_mode scan_en}]
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
