# Repair on a routed database
# Procedures for a repair after detailed routing, which the base flow's
# postroute stage and the ECO both use: the clock tree is held, repair
# changes only data cells, the unchanged cells are locked while the new and
# resized ones are legalized, and every net whose pins changed loses its
# wires so that the incremental route gives it new ones.

# Record each signal and clock net's pins
# A net whose pins, or whose cells' masters or places, differ after the
# repair loses its wires and is routed again.
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend terms [list port [$bterm getName]]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

# Record each cell's master
proc cell_masters {block} {
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Hold or release the clock tree
# Clock nets and their buffers are marked dont_touch for the repair, and
# released again before the database is written. Sinks and clock gates stay
# free, because the resizer cannot buffer a net that loads a dont_touch cell
# (RSZ-3006), but their masters' families are kept from sizing (see
# keep_clock_sinks), because a resized flop would change a clock pin and its
# route.
proc hold_clock_tree {block value} {
  set nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    $net setDoNotTouch $value
    incr nets
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && [regexp {__(clk)?(buf|inv)} [[$inst getMaster] getName]]} {
        $inst setDoNotTouch $value
      }
    }
  }
  puts "clock tree: dont_touch $value on $nets nets and their buffers"
}

# Keep the clock sinks' cell families from sizing
proc keep_clock_sinks {block} {
  set families {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$master isBlock] && ![regexp {__(clk)?(buf|inv)|__diode} [$master getName]]} {
        lappend families [regsub {_[0-9]+$} [$master getName] {}]
      }
    }
  }
  set families [lsort -unique $families]
  foreach family $families {
    set_dont_use [get_lib_cells */${family}_*]
  }
  puts "clock sinks: [llength $families] cell families kept from sizing: $families"
}

# Legalize the new and resized cells
# Only cells that are new, or whose master changed, may move. Each locked
# cell gets its own status back afterwards. New cells keep the tie cells'
# padding, but a routed database can already hold tie cells beside other
# cells, which the legalizer's own check reports as a failure. Its error is
# passed over, and the check without padding must then be clean.
proc legalize_changed_cells {block masters} {
  set statuses [dict create]
  set movable 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set status [$inst getPlacementStatus]
    if {$status ni {PLACED FIRM}} {
      continue
    }
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      dict set statuses $name $status
      $inst setPlacementStatus LOCKED
    } elseif {![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus PLACED
      incr movable
    }
  }
  puts "legalization: [dict size $statuses] cells locked, $movable new or resized cells free"
  join_capture_group
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  if {[catch {detailed_placement -max_displacement {2000 400}} message]} {
    puts "legalization check with the tie cells' padding: $message"
  }
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
  check_placement
  dict for {name status} $statuses {
    [$block findInst $name] setPlacementStatus $status
  }
}

# Destroy the wires of nets whose pins changed
# A changed clock net is an error, because the tree is frozen.
proc destroy_changed_wires {block pins} {
  set destroyed 0
  set clock_changed {}
  dict for {name terms} [net_pins $block] {
    if {![dict exists $pins $name] || [dict get $pins $name] eq $terms} {
      continue
    }
    set net [$block findNet $name]
    if {[$net getSigType] eq "CLOCK"} {
      lappend clock_changed $name
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "nets with changed pins, their wires destroyed: $destroyed"
  if {[llength $clock_changed] > 0} {
    error "the repair changed [llength $clock_changed] clock nets: [lrange $clock_changed 0 9]"
  }
  return $destroyed
}

# Repair antennas left by routing
# Cells do not move once routed, so a diode that the repair leaves on an
# occupied site is removed again before the route is repaired. The repair
# stops (DPL-0036) when its own legalization fails, with its diodes inserted.
# folder takes the reports, and route_options are the detailed router's,
# with the iteration bound given separately for the pass after the repair.
proc repair_routed_antennas {block folder route_options iterations} {
  check_antennas -report_file $folder/antennas.rpt
  set diodes_before {}
  foreach inst [$block getInsts] {
    if {[string match ANTENNA_* [$inst getName]]} {
      lappend diodes_before [$inst getName]
    }
  }
  set diodes_before [lsort $diodes_before]
  global_route -start_incremental
  if {[catch {repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 30} inserted]} {
    puts "antenna repair stopped: $inserted"
    set inserted 1
  }
  if {!$inserted} {
    global_route -end_incremental -allow_congestion
    return
  }
  set placement_report $folder/placement.json
  file delete $placement_report
  if {[catch {check_placement -verbose -report_file_name $placement_report}]} {
    set report [open $placement_report]
    set text [read $report]
    close $report
    # Each marker lists the cells that it involves. A diode may overlap a
    # placed cell, and the cells beside it then fail their padding, so the
    # diodes that any marker names are removed, and the check below must then
    # pass with no marker left.
    set markers [regexp -all -inline {"sources": \[(.*?)\}\s*\]} $text]
    set failed {}
    foreach {match sources} $markers {
      foreach {match name} [regexp -all -inline {"name": "([^"]+)"} $sources] {
        if {[string match ANTENNA_* $name]} {
          lappend failed $name
        }
      }
    }
    puts "placement markers: [expr {[llength $markers] / 2}], repair diodes named: [llength [lsort -unique $failed]]"
    if {[llength $failed] == 0} {
      error "placement check failed, and $placement_report names no repair diode"
    }
    foreach name [lsort -unique $failed] {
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
  # Route the repaired nets again
  # The router keeps a net's wires and only repairs markers, so a diode added
  # to a routed net stayed unconnected: the whole build of the changed RTL
  # left 1,342 nets open at sign-off, each at a diode of this round. The
  # wires of every net that got a new diode are destroyed, and the
  # incremental global route gives those nets new guides that reach the
  # diodes. It reroutes only those nets, whose overflow the guides stage had
  # already checked, so it is allowed congestion.
  set rerouted 0
  foreach inst [$block getInsts] {
    if {![string match ANTENNA_* [$inst getName]]} {
      continue
    }
    if {[lsearch -sorted $diodes_before [$inst getName]] >= 0} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
          incr rerouted
        }
      }
    }
  }
  puts "nets with a new diode, their wires destroyed for a new route: $rerouted"
  global_route -end_incremental -allow_congestion
  detailed_route {*}[lreplace $route_options 1 1 $iterations]
  check_antennas -report_file $folder/antennas_repaired.rpt
}

# Route, and route again where a pin finds no access point
# On a routed database, the router can stop with DRT-1231 (a pin without an
# access point) on a cell that the repair did not touch: the ECO's first
# route on 6fab9f0 stopped so on u_regs/stalls[16]/RESET_B after two
# minutes. The wires of every net on that pin's cell are destroyed and the
# route starts again, up to attempts times; a stop for any other reason, or
# the last attempt's, is an error.
proc route_with_access_retry {block route_options attempts} {
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route {*}$route_options} message]} {
      return
    }
    if {![regexp {DRT-1231.*?Pin (\S+) does not have access point} $message -> pin] &&
        ![regexp {Pin (\S+) does not have access point} $message -> pin]} {
      error "detailed route stopped: $message"
    }
    if {$attempt >= $attempts} {
      error "detailed route stopped on attempt $attempt of $attempts: $message"
    }
    set pin [string map {\\ {}} $pin]
    set cell [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set inst [$block findInst $cell]
    if {$inst eq "NULL"} {
      error "detailed route stopped at pin $pin, whose cell $cell is not in the database: $message"
    }
    set destroyed 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
      }
    }
    puts "detailed route attempt $attempt stopped at pin $pin without access point: $destroyed nets of $cell lose their wires"
  }
}
