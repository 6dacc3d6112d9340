# Upper clock nets on met3 and met4

source flow/tcl/setup.tcl
source flow/tcl/routed_route.tcl
set ::clock_tree_built 1
open_stage postroute2
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
file mkdir $flow_build/clockroute

# Find the tree's upper nets
# The antenna rounds give a net with a new diode a new global route, and
# that route ignores the clock layers: on a83b2b5 the detailed-route
# stage's round moved 16 tree nets from met3 and met4 to met1 and met2
# (138 to 8,353 um), the port buffer's net rose from 491 to 2,183 ohm, and
# the tree's arrivals rose by 0.05 to 0.33 ns unevenly by branch. A clock
# net whose every load is a clock buffer, inverter or diode is routed here
# again on met3 and met4, as the clock-tree stage balanced it. This probe
# reads the second repair pass's database under FLOW_BUILD_DIR and writes
# clockroute/clockroute.odb there (runs/clock-tree-a83b2b5.rst).
proc upper_clock_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set loads 0
    set upper 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      incr loads
      set master [[[$iterm getInst] getMaster] getName]
      if {![regexp {__(clkbuf|clkinv|buf|inv|diode)_} $master]} {
        set upper 0
        break
      }
    }
    if {$upper && $loads > 0 && [llength [$net getBTerms]] == 0} {
      lappend nets $net
    }
  }
  return $nets
}
set nets [upper_clock_nets $block]
puts "upper clock nets: [llength $nets]"
report_wire_length -net [lmap net $nets {$net getName}] -detailed_route -verbose -file $flow_build/clockroute/before.rpt

# Give them new guides on met3 and met4
# The global router routes only nets without wires on a routed database,
# and it ignores the clock layers on these nets, so the signal range binds
# them here.
foreach net $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set_routing_layers -signal met3-met4 -clock met3-met4
global_route -allow_congestion -verbose

# Route them
set_routing_layers -signal met1-met4 -clock met3-met4
set iterations [expr {[info exists ::env(FLOW_ROUTE_ITERATIONS)] ? $::env(FLOW_ROUTE_ITERATIONS) : 40}]
route_until_clean $block [list -droute_end_iter $iterations -drc_report_iter_step 1 -verbose 1 \
  -output_drc $flow_build/clockroute/drc.rpt] 2
report_wire_length -net [lmap net $nets {$net getName}] -detailed_route -verbose -file $flow_build/clockroute/after.rpt
check_antennas -report_file $flow_build/clockroute/antennas.rpt

save_stage clockroute
