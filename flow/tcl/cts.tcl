# Clock tree

source flow/tcl/setup.tcl
open_stage repair
set_wire_rc -signal -layer met2
set_wire_rc -clock -layer met3

# Take the SRAM clock pins off the clock nets
# The tree builder gives macro sinks a tree of their own. On the frozen RTL
# that tree clocked the SRAMs up to 1.5 ns away from the registers that they
# talk to, so the pins are taken off here and hung on the register tree's
# leaves once it is built.
set block [ord::get_db_block]
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk0 clk1}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "[$inst getName]/[[$iterm getMTerm] getName] has no clock net"
    }
    lappend sram_clock_pins [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "SRAM clock pins taken off their nets: [llength $sram_clock_pins]"

# Build the trees
# The root nets get no non-default rule, because repair after a tree with
# rules stopped on ODB-0445 and the global router on GRT-0183. The SRAM
# clk0 and clk1 pins are sinks of the core_clk tree.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -apply_ndr none
report_cts

# Buffer the clock ports
# The tree's root buffer sits at the centre of its sinks, and the port's
# driver then sees the whole wire to it (0.41 pF and a 1.75 ns slew on
# core_clk). A buffer beside each port takes that wire.
foreach clock {core_clk sample_clk fabric_clk} {
  set port_box [[$block findBTerm $clock] getBBox]
  set x [expr {max([$port_box xMax] / 1000.0, 20.0)}]
  set y [expr {[$port_box yMin] / 1000.0}]
  insert_buffer -net $clock -buffer_cell sky130_fd_sc_hd__clkbuf_16 -location [list $x $y] \
    -buffer_name ${clock}_port_buffer
}

# Hang the SRAM clock pins on the nearest leaf of their clock's tree
set leaves {}
foreach net [$block getNets] {
  if {[string match "clknet_leaf_*" [$net getName]]} {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      lappend leaves [list [$net getName] $net {*}[[$driver getInst] getLocation]]
    }
  }
}
foreach entry $sram_clock_pins {
  lassign $entry iterm root
  lassign [$iterm getAvgXY] found pin_x pin_y
  if {!$found} {
    error "no position for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf name net x y
    if {![string match "clknet_leaf_*_$root" $name] && ![string match "clknet_leaf_*_${root}_regs" $name]} {
      continue
    }
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf of the $root tree found for [[$iterm getInst] getName]"
  }
  $iterm connect $best
  puts [format "%s/%s on %s, %.1f um from its driver" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$best getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# Read the constraints again
# Port delays now count from the mean arrival at the registers.
set ::clock_tree_built 1
read_sdc flow/sdc/mer.sdc
unset_case_analysis [get_ports {test_mode scan_en}]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Legalize the tree
join_capture_group
detailed_placement -max_displacement {2000 400}
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_worst_slack -min
report_clock_skew

# Repair setup
repair_timing -setup -setup_margin 0.0 -max_passes 6 -repair_tns 20

# Repair hold at both corners
# Hold is repaired with 50 ps to spare, because a later ECO raises the hold
# uncertainty from 40 to 60 ps and 30 ps must still be left after it.
repair_timing -hold -hold_margin 0.05

# Legalize
join_capture_group
detailed_placement -max_displacement {2000 400}
check_placement -verbose
global_connect
save_stage cts

# Report
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -violators
report_clock_latency -clocks core_clk -scenes slow
report_clock_latency -clocks core_clk -scenes fast
report_design_area
