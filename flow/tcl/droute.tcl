# Detailed route

source flow/tcl/setup.tcl
source flow/tcl/routed_repair.tcl
set ::clock_tree_built 1
file mkdir $flow_build/droute

# Resume after the first pass
# FLOW_ROUTE_RESUME=1 starts from the first pass that an earlier run of this
# stage wrote to droute/routed.odb, and goes on with the antenna round. It is
# set by hand only, for a run whose antenna round stopped; a build from a
# clean checkout always routes from the guides.
set resume [expr {[info exists ::env(FLOW_ROUTE_RESUME)] && $::env(FLOW_ROUTE_RESUME) eq "1"}]
if {$resume} {
  if {![file exists $flow_build/droute/routed.odb]} {
    error "FLOW_ROUTE_RESUME is set but $flow_build/droute/routed.odb does not exist"
  }
  read_timing_libraries
  read_db $flow_build/droute/routed.odb
  read_sdc flow/sdc/mer.sdc
  unset_case_analysis [get_ports {test_mode scan_en}]
  source $platform_dir/setRC.tcl
  set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe_p_* */sky130_fd_sc_hd__probec_p_* */sky130_fd_sc_hd__lpflow_*}]
  puts "resumed from $flow_build/droute/routed.odb"
} else {
  open_stage guides
}
set_propagated_clock [all_clocks]

# Insert decap
# Decap goes in before routing, because cells added after it can break
# spacing to the wires. It is held to a target below the free area so that
# antenna diodes still find room after routing. The cell values are weights
# in proportion to width, not measured capacitances; the target placed about
# 13,000 cells.
if {!$resume} {
  analyze_power_grid -net VDD -source_type STRAPS
  insert_decap -target_cap 400000 -cells {sky130_fd_sc_hd__decap_12 50 sky130_fd_sc_hd__decap_8 32 sky130_fd_sc_hd__decap_6 22 sky130_fd_sc_hd__decap_4 13 sky130_fd_sc_hd__decap_3 9}
  global_connect
}

# Route on met1 to met4
# The iteration limit lets a congested run end with its markers, so that a
# dirty layout still reaches sign-off.
set route_iterations [expr {[info exists ::env(FLOW_ROUTE_ITERATIONS)] ? $::env(FLOW_ROUTE_ITERATIONS) : 40}]
set_routing_layers -signal met1-met4 -clock met3-met4
set route_options [list -droute_end_iter $route_iterations -drc_report_iter_step 5 -verbose 1 \
  -output_drc $flow_build/droute/drc.rpt -output_maze $flow_build/droute/maze.log]
if {!$resume} {
  detailed_route {*}$route_options
}

# Keep the first pass
# make deletes the stage's database when the stage is stopped, and a stop in
# the antenna round took the whole first pass with it, so that pass is also
# written under a name of its own.
if {!$resume} {
  write_db $flow_build/droute/routed.odb
}

# Repair antennas left by routing
# The second pass starts from the routed database and runs its own
# iterations over every marker left, about 20 minutes each near the end of
# the first pass, so it is bounded separately.
set antenna_iterations [expr {[info exists ::env(FLOW_ANTENNA_ITERATIONS)] ? $::env(FLOW_ANTENNA_ITERATIONS) : 20}]
repair_routed_antennas [ord::get_db_block] $flow_build/droute $route_options $antenna_iterations
global_connect

save_stage droute
