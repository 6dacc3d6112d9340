# Global route

source flow/tcl/setup.tcl
set ::clock_tree_built 1
open_stage cts
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
file mkdir $flow_build/groute

# Route on met1 to met4
# Met5 carries only the power grid. Met1 and met2 are derated more than met3
# and met4, because pin access and the rails use them. The derating is set so
# that the global route's overflow lies where the detailed router leaves its
# markers: on the 36% layout, 73% of the router's final markers lay within
# 20 um of a gcell that overflowed at these values, and 2% at 0.25, 0.2, 0.1
# and 0.1, which hid the grant unit's congestion.
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1

# Route
# Layer assignment weighs each net's wire resistance, which lifts long nets
# to met3 and met4 and left 94 overflows where the plain route left 170. Ten
# congestion iterations took 6 minutes, where fifty took 40 to 64
# minutes on the shared machine, and the overflow left after ten is in small
# spots of at most five tracks.
global_route -congestion_report_file $flow_build/groute/congestion.rpt -allow_congestion \
  -congestion_iterations 10 -resistance_aware -verbose

# Report timing with routed wires
estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
save_stage groute

# Repair with routed wires
# Every violating endpoint is repaired, with 50 ps of margin for the detailed
# route. On the two-row floorplan the route took setup from -0.2 ns after the
# tree to -3.3 ns, and a repair of the worst tenth left -0.72 ns. Incremental
# routing after legalization had not ended after 75 minutes on the trial, so
# the repaired design is routed again from the start, which takes about 3
# minutes. Slew is repaired to 35% below the 1.5 ns limit, so that the
# production stepping's 1.0 ns limit leaves its ECO little to repair.
repair_design -slew_margin 35
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.05 -max_passes 10 -repair_tns 100
repair_hold 0.05
join_capture_group

# Keep conb_1 one site from its neighbours
# A conb_1 that abuts some cells breaks npc.2. This legalization set one
# against an o21ai_0 on 7db3406, the layout's only DRC marker, because the
# padding of the earlier stages does not carry over into this session.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement -max_displacement {2000 400}
check_placement
global_route -congestion_report_file $flow_build/groute/congestion_repaired.rpt -allow_congestion \
  -congestion_iterations 10 -resistance_aware -verbose

save_stage groute

# Release the repeated bus
# Its nets were held only from timing repair. Antenna repair stops at the
# first diode that a held net would take (ODB-0373), which left 695 nets
# over their ratio for the router's own round.
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
  }
}

# Repair antennas
# Where a channel is full, the repair's own legalization finds no site for
# some diodes and stops (DPL-0036, 92 diodes on the frozen RTL) with its
# diodes inserted. The wide search below then places them. A diode that it
# cannot place either is removed, and its net is left to the antenna round
# after detailed routing.
if {[catch {repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30} message]} {
  puts "antenna repair stopped: $message"
}

# Legalize the diodes
set placement_report $flow_build/groute/placement.json
if {[catch {detailed_placement -max_displacement {2000 400}}]} {
  file delete $placement_report
  catch {check_placement -verbose -report_file_name $placement_report}
  set report [open $placement_report]
  set text [read $report]
  close $report
  # A marker can name a placed cell beside a diode (an overlap, or padding
  # that the diode breaks), so the diodes that any marker names are removed,
  # and the legalization and check below must then pass.
  set failed {}
  foreach {match sources} [regexp -all -inline {"sources": \[(.*?)\}\s*\]} $text] {
    foreach {match name} [regexp -all -inline {"name": "([^"]+)"} $sources] {
      if {[string match ANTENNA_* $name]} {
        lappend failed $name
      }
    }
  }
  if {[llength $failed] == 0} {
    error "detailed placement failed, and $placement_report names no repair diode"
  }
  set removed 0
  foreach name [lsort -unique $failed] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    lassign [$inst getLocation] x y
    puts [format "removed diode %s at %.2f %.2f" $name [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    foreach iterm [$inst getITerms] {
      $iterm disconnect
    }
    odb::dbInst_destroy $inst
    incr removed
  }
  puts "diodes removed: $removed"
  detailed_placement -max_displacement {2000 400}
}
check_placement
check_antennas -report_file $flow_build/groute/antennas.rpt
global_connect
save_stage groute

# Report
# A stopped antenna repair leaves no global route in the session, and the
# report then estimates wires from the placement.
if {[catch {estimate_parasitics -global_routing}]} {
  puts "no global route in the session, wires estimated from the placement"
  estimate_parasitics -placement
}
set_case_analysis 0 [get_ports {test_mode scan_en}]
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 3 > $flow_build/groute/worst_paths.rpt
report_check_types -max_slew -max_capacitance -violators > $flow_build/groute/electrical.rpt
report_design_area
