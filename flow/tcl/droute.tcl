# Detailed route

source flow/tcl/setup.tcl
set ::clock_tree_built 1
open_stage guides
set_propagated_clock [all_clocks]
file mkdir $flow_build/droute

# Insert decap
# Decap goes in before routing, because cells added after it can break
# spacing to the wires. It is held to a target below the free area so that
# antenna diodes still find room after routing. The cell values are weights
# in proportion to width, not measured capacitances; the target placed about
# 13,000 cells.
analyze_power_grid -net VDD -source_type STRAPS
insert_decap -target_cap 400000 -cells {sky130_fd_sc_hd__decap_12 50 sky130_fd_sc_hd__decap_8 32 sky130_fd_sc_hd__decap_6 22 sky130_fd_sc_hd__decap_4 13 sky130_fd_sc_hd__decap_3 9}
global_connect

# Route on met1 to met4
# The iteration limit lets a congested run end with its markers, so that a
# dirty layout still reaches sign-off.
set route_iterations [expr {[info exists ::env(FLOW_ROUTE_ITERATIONS)] ? $::env(FLOW_ROUTE_ITERATIONS) : 10}]
set_routing_layers -signal met1-met4 -clock met3-met4
set route_options [list -droute_end_iter $route_iterations -drc_report_iter_step 5 -verbose 1 \
  -output_drc $flow_build/droute/drc.rpt -output_maze $flow_build/droute/maze.log]
detailed_route {*}$route_options

# Keep the first pass
# make deletes the stage's database when the stage is stopped, and a stop in
# the antenna round took the whole first pass with it, so that pass is also
# written under a name of its own.
write_db $flow_build/droute/routed.odb

# Repair antennas left by routing
# Cells do not move once routed, so a diode that the repair leaves on an
# occupied site is removed again before the route is repaired. The repair
# stops (DPL-0036) when its own legalization fails, with its diodes inserted.
check_antennas -report_file $flow_build/droute/antennas.rpt
if {[catch {repair_antennas sky130_fd_sc_hd__diode_2 -iterations 3 -ratio_margin 30} inserted]} {
  puts "antenna repair stopped: $inserted"
  set inserted 1
}
if {$inserted} {
  set placement_report $flow_build/droute/placement.json
  file delete $placement_report
  if {[catch {check_placement -verbose -report_file_name $placement_report}]} {
    set report [open $placement_report]
    set failed [regexp -all -inline {"name": "([^"]+)"} [read $report]]
    close $report
    set block [ord::get_db_block]
    foreach {match name} $failed {
      if {![string match ANTENNA_* $name]} {
        error "placement check failed on $name, which is not a repair diode"
      }
      set inst [$block findInst $name]
      if {$inst ne "NULL"} {
        puts "removed diode $name"
        foreach iterm [$inst getITerms] {
          $iterm disconnect
        }
        odb::dbInst_destroy $inst
      }
    }
    check_placement
  }
  # Route the repaired nets
  # The second pass starts from the routed database and runs its own
  # iterations over every marker left, about 20 minutes each near the end of
  # the first pass, so it is bounded separately.
  set antenna_iterations [expr {[info exists ::env(FLOW_ANTENNA_ITERATIONS)] ? $::env(FLOW_ANTENNA_ITERATIONS) : 3}]
  detailed_route {*}[lreplace $route_options 1 1 $antenna_iterations]
  check_antennas -report_file $flow_build/droute/antennas_repaired.rpt
}
global_connect

save_stage droute
