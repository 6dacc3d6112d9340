# Repair after detailed routing
# The global route's wire estimate and the extraction of the routed wires
# differ: on the 6fab9f0 layout, setup at ss went from +0.01 ns after the
# global-route repair to -0.470 ns at sign-off, hold from +0.06 ns at ff to
# -0.077 ns, and 62 slew and 20 capacitance misses appeared at ss. This stage
# extracts the routed wires, repairs transitions, capacitance, setup and hold
# on them with the clock tree held, legalizes only the new and resized cells,
# and routes the nets that changed.
#
# The stage runs three times (flow/flow.mk). FLOW_POSTROUTE_INPUT and
# FLOW_POSTROUTE_OUTPUT name the stage that it reads and the stage that it
# writes: droute and postroute for the first pass, postroute and postroute2
# for the second, postroute2 and postroute3 for the third. Each pass
# repairs the wires that the pass before routed and its antenna rounds
# changed, which the repair before them did not see.

source flow/tcl/setup.tcl
source flow/tcl/routed_repair.tcl
source flow/tcl/routed_route.tcl
source flow/tcl/limit_repair.tcl
set ::clock_tree_built 1
set input [expr {[info exists ::env(FLOW_POSTROUTE_INPUT)] ? $::env(FLOW_POSTROUTE_INPUT) : "droute"}]
set output [expr {[info exists ::env(FLOW_POSTROUTE_OUTPUT)] ? $::env(FLOW_POSTROUTE_OUTPUT) : "postroute"}]
open_stage $input
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set_routing_layers -signal met1-met4 -clock met3-met4
set folder $flow_build/$output
file mkdir $folder

# Read the routed wires' parasitics
# postroute_extract.tcl extracted them in sessions of their own, each corner
# with the kit's rules that sign-off reads at that corner (max at ss, min at
# ff).
read_spef -corner slow $folder/$input.slow.spef
read_spef -corner fast $folder/$input.fast.spef

proc report_routed {label} {
  puts "timing $label"
  report_worst_slack -max
  report_tns
  report_worst_slack -min
  report_tns -min
  # The fanout count crashes this OpenROAD (CheckFanouts), and the SDC sets
  # no fanout limit, so only slew and capacitance are counted.
  puts "$label: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
}
report_routed "routed database"
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end > $folder/setup_before.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end > $folder/hold_before.rpt
report_check_types -max_slew -max_capacitance -violators > $folder/electrical_before.rpt

# Nets that the repair leaves keep their extracted wires in the session's
# timing. The SRAM outputs buffered below keep their old wire until they are
# routed, so the reports still list them (the 40 buffered SRAM outputs of
# 6fab9f0's routed database). The finishing stage extracts the new route,
# and sign-off judges it.

# Record the routed database
set masters [cell_masters $block]
set pins [net_pins $block]
set cells_before [llength [$block getInsts]]

# Hold the clock tree
hold_clock_tree $block 1
keep_clock_sinks $block

# Start the incremental global route
route_globally_for_repair
global_route -start_incremental

# Move the diodes that stand far from their nets
# The read gaps of the SRAM rows hold no rows and the capture corridor
# below the south row admits only its own group, so the diodes for lane 1's
# read pins, and for other SRAM pins without a free site beside them, are
# legalized where the band begins, far from their nets: on the guides
# stage's database of d89da81, 275 of 4,661 diodes stood over 50 um from
# every other pin of their net, on 31 nets, most of them into SRAM pins, 22
# of them on gen_lane[1].u_lane/net2865 (addr1[5] of u_bank1_lo and
# u_bank0_hi, pins at y 175 um, diodes at y 529 to 540 um). Each diode is a
# stub of that length on its net. On the previous layout of the same flow
# the third pass left that pin's net at 1.79 ns of slew at ss, with 44
# diodes. Such diodes move beside the standard cell of their net nearest to
# them, which the net's route reaches (flow/tcl/routed_route.tcl,
# move_far_diodes), and the antenna rounds below do the same with the
# diodes that they add. It runs inside the incremental global route, so
# that the route gives the diodes' nets new guides.
move_far_diodes $block 50

# Buffer the SRAM outputs that carry too much
# The SRAMs' read-data pins may carry 27.56 fF (their Liberty's
# max_capacitance), and the resizer does not buffer a macro's output for it.
# Sign-off of 6fab9f0 found 9 of them over at tt, up to 35.48 fF
# (u_grant/u_profile_odd dout0[3]), where the pin drove the channel's wire
# to its flop. Each SRAM output whose net carries more than sram_share of the
# pin's limit at the slow corner's extraction gets a buffer beside the pin, which
# then drives that wire.
# The limit is read from the run-time Liberty view, because this OpenSTA
# gives a Liberty port no max_capacitance property; each SRAM view holds one
# value, on its two read-data buses.
set sram_share 0.8
set sram_buffers 0
set sram_buffered 0
proc sram_output_limit {master} {
  global flow_build sram_limits
  if {![info exists sram_limits($master)]} {
    set file [open $flow_build/views/$master.lib]
    set values [regexp -all -inline {max_capacitance\s*:\s*([0-9.eE+-]+)} [read $file]]
    close $file
    set limits {}
    foreach {match value} $values {
      lappend limits $value
    }
    if {[llength $limits] == 0} {
      error "no max_capacitance in $flow_build/views/$master.lib"
    }
    set sram_limits($master) [tcl::mathfunc::min {*}$limits]
  }
  return $sram_limits($master)
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin_name [$inst getName]/[[$iterm getMTerm] getName]
    set limit [sram_output_limit [[$inst getMaster] getName]]
    set net [get_nets -of_objects [get_pins $pin_name]]
    # Net_capacitance gives farads and the Liberty limit is in pF.
    set load [expr {[sta::Net_capacitance $net [sta::cmd_scene] max] * 1e12}]
    if {$load <= $sram_share * $limit} {
      continue
    }
    # The second pass numbers its buffers on from the first pass's.
    while {[$block findInst sram_out_buffer_$sram_buffers] ne "NULL"} {
      incr sram_buffers
    }
    lassign [$iterm getAvgXY] found x y
    set dbu [$block getDbUnitsPerMicron]
    insert_buffer -net [get_full_name $net] -buffer_cell sky130_fd_sc_hd__buf_4 \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name sram_out_buffer_$sram_buffers
    puts [format "SRAM output %s carried %.1f fF (limit %.2f fF): buffer sram_out_buffer_%d beside it" \
      $pin_name [expr {$load * 1000}] [expr {$limit * 1000}] $sram_buffers]
    incr sram_buffers
    incr sram_buffered
  }
}
puts "SRAM outputs buffered: $sram_buffered"

# Estimate the changed nets from placement
# Without a parasitics source the resizer times each net that it changes
# with the Liberty wire load, that is without its wire (EST-0027). On the
# routed database of b2797ca the repair then read +0.03 ns of setup, and the
# same repair with the placement estimate read -0.16 ns
# (runs/route-repair.rst, "Parasitics of the changed nets"). The source is
# set after the SRAM output buffers, because insert_buffer with a source set
# stopped in the legalizer (floating point exception in pointOffMacro). The
# global-route source failed on a net whose two pins share a routing cell
# (RSZ-0074).
est::set_parasitics_src placement

# Repair transitions and capacitance, then setup, then hold
# The repair times the nets that it changes from placement, and their
# route and the antenna rounds come after it: on the 7db3406 layout the
# second pass's repair read +0.25 ns of setup and the finishing stage's
# extraction -0.08 ns at the nominal rules. Setup is therefore repaired with
# 250 ps of margin and hold with 50 ps, the hold margin of the stages
# before. Slew is repaired 20% below the 1.5 ns limit and capacitance 10%
# below the pins' limits, for the same reason.
repair_design -slew_margin 20 -cap_margin 10
report_routed "after transition repair"
repair_limit_nets $folder/limits.rpt 3 40 20
report_routed "after the nets over a limit"
# Setup is repaired without clones. On the run of eeed202 the repair's
# clones were legalized away from the cells that they copy (clone4571
# 270 um, clone4568 and clone4569 about 100 um), lengthening their input
# nets, and a split-load buffer (split4565) drove 194 fF against its 81 fF
# limit: sign-off read -3.234 ns at ss through clone4571's input net
# (a21oi_1 driving 0.125 pF) and -1.17 ns through the other two clones, where
# the repair had read +0.03 ns on nets that it timed without wires. With
# the placement estimate, buffering took the repair of b2797ca's routed
# database from -0.16 to +0.01 ns with 40 buffers.
repair_timing -setup -setup_margin 0.25 -max_passes 10 -repair_tns 100 -skip_gate_cloning
report_routed "after setup repair"
repair_hold 0.05
report_routed "after hold repair"
report_check_types -max_slew -max_capacitance -violators > $folder/electrical_repaired.rpt

# Release the clock tree
hold_clock_tree $block 0

# Legalize and route the changed nets
legalize_changed_cells $block $masters
destroy_changed_wires $block $pins
global_route -end_incremental -allow_congestion -verbose
puts "cells: $cells_before before the repair, [llength [$block getInsts]] after"

# Detailed route
# The router starts from the kept wires and the new guides. It stops by
# itself at zero markers; the bound ends a round that stalls, after which
# the nets that the markers name are routed again (route_until_clean).
set route_iterations [expr {[info exists ::env(FLOW_POSTROUTE_ITERATIONS)] ? $::env(FLOW_POSTROUTE_ITERATIONS) : 40}]
set route_rounds [expr {[info exists ::env(FLOW_POSTROUTE_ROUNDS)] ? $::env(FLOW_POSTROUTE_ROUNDS) : 2}]
set route_options [list -droute_end_iter $route_iterations -drc_report_iter_step 1 -verbose 1 \
  -output_drc $folder/drc.rpt -output_maze $folder/maze.log]
route_until_clean $block $route_options $route_rounds

# Repair antennas on the new wires
# The detailed-route stage removes the diodes that found no room, which
# leaves gaps below the highest diode name, and repair_antennas then
# crashed in setDiodeLoc on the route of b9c0828 (146 violations found).
# The rounds below hold the free names, as the ECO's do.
set antenna_rounds [expr {[info exists ::env(FLOW_POSTROUTE_ANTENNA_ROUNDS)] ? $::env(FLOW_POSTROUTE_ANTENNA_ROUNDS) : 3}]
repair_antennas_in_rounds $block $folder $antenna_rounds $route_iterations $route_rounds
global_connect

save_stage $output
