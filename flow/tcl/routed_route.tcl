# Routing on a routed database
# Procedures for the postroute stage and the ECO, which route the nets that
# a repair changed on a database whose other nets keep their wires.
# flow/tcl/routed_repair.tcl holds the repair procedures and the detailed-route
# stage's antenna round. Its route_with_access_retry is superseded by
# route_retrying_access below, which reads the pin from the router's log
# (the error's own message holds only its code) and finds a cell by its
# escaped name; the old procedure is not called, and the file is kept as it
# is so that the detailed-route stage's inputs stay the same.

# Route, and route again where a pin finds no access point
# On a routed database, the router can stop with DRT-1231 (a pin without an
# access point) on a cell that the repair did not touch: the ECO's first
# route on 6fab9f0 stopped so on u_regs/stalls[16]/RESET_B after two
# minutes. The wires of every net on that pin's cell are destroyed and the
# route starts again, up to attempts times; a stop for any other reason, or
# the last attempt's, is an error.
proc route_retrying_access {block route_options attempts} {
  for {set attempt 1} {1} {incr attempt} {
    # The error's own message holds only its code, so the router's log is
    # kept as well, for the pin that it names.
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$route_options} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    if {![regexp {Pin (\S+) does not have access point} $log -> pin]} {
      error "detailed route stopped: $message"
    }
    if {$attempt >= $attempts} {
      error "detailed route stopped on attempt $attempt of $attempts: $message"
    }
    # The database keeps the escapes of a name (u_regs/stalls\[16\]...), as
    # the router's message does, so the name is looked up as written first.
    set cell [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set inst [$block findInst $cell]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $cell]]
    }
    if {$inst eq "NULL"} {
      error "detailed route stopped at pin $pin, whose cell $cell is not in the database: $message"
    }
    # The named pin's net loses its wires whatever its kind, the cell's other
    # nets only when they are signal nets, so that the clock tree keeps its
    # routes unless its own pin failed.
    set destroyed 0
    set pin_term [$inst findITerm [string range $pin [expr {[string last / $pin] + 1}] end]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        continue
      }
      if {[$net getSigType] eq "SIGNAL" || ($pin_term ne "NULL" && $iterm eq $pin_term)} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
      }
    }
    puts "detailed route attempt $attempt stopped at pin $pin without access point: $destroyed nets of $cell lose their wires"
  }
}

# Route globally as the guides stage did
# The incremental global route of a later session starts from no usage at
# all: on the ECO of 6fab9f0 it reported 3% of met1 in use, routed the
# changed nets through room that the detailed route had filled, and the
# router then stalled at 4,884 markers, 4,853 of them on those nets. This
# whole global route was meant to give the changed nets' guides every other
# net's demand, but on a routed database it routes no net (GRT-0014,
# "Routed nets: 0", in both postroute passes of a83b2b5). The incremental
# route that follows keeps its layer settings.
proc route_globally_for_repair {} {
  set_routing_layers -signal met1-met4 -clock met3-met4
  set_global_routing_layer_adjustment met1 0.45
  set_global_routing_layer_adjustment met2 0.35
  set_global_routing_layer_adjustment met3 0.1
  set_global_routing_layer_adjustment met4 0.1
  global_route -allow_congestion -congestion_iterations 30 -resistance_aware -verbose
}

# Route until no marker is left
# On a routed database the router keeps the wires that it loads and works on
# the markers around them, and it stalled there: after the repair of
# 6fab9f0's route, its markers fell from 5,391 to 2,046 in five iterations
# and stayed, shorts on the rerouted nets against kept wires at a regular
# pitch along their paths. After each route, every net that a marker names
# loses its wires, both the rerouted net and the kept one, and the route
# runs again, up to rounds times. The marker report is the router's
# -output_drc file. With route_first 0, the first round reads the report of
# a route that has just ended instead of routing.
#
# A window rip-up (1fb0ccb), which also took the wires of every net within
# 10 um of a marker, is removed again: on the run of ab763cc it left 68
# markers where the named nets alone had left 72, and on the ECO of eeed202
# it raised 120 markers to 332 and 1,338. The first of those stalls was a
# route cut off by its iteration bound: the first antenna round's route of
# ab763cc fell 129, 101, 59 in its last three of 15 iterations, while the
# first route of d4ae4ed had passed from the router's optimization
# iterations to its guides and stubborn tiles iterations at 85 markers, in
# its sixth, and ended clean in its thirteenth (runs/route-repair.rst). The
# ECO's stayed at 120 markers for the last six of its ten iterations, all of
# them optimization iterations; whether later iterations end it was not
# run. The bound of each round is therefore 40 iterations (flow/flow.mk,
# eco/eco.mk), so that the router's own later iterations run first.
proc route_until_clean {block route_options rounds {route_first 1}} {
  set report [lindex $route_options [expr {[lsearch -exact $route_options -output_drc] + 1}]]
  for {set round 1} {1} {incr round} {
    if {$round > 1 || $route_first} {
      file delete $report
      route_retrying_access $block $route_options 12
    }
    if {![file exists $report]} {
      error "the router wrote no marker report to $report"
    }
    set file [open $report]
    set text [read $file]
    close $file
    set markers [regexp -all {violation type:} $text]
    puts "route round $round: $markers markers"
    if {$markers == 0} {
      return
    }
    if {$round >= $rounds} {
      puts "route round $round: $markers markers left after $rounds rounds"
      return
    }
    # A marker's signal nets lose their wires; its clock nets only where it
    # names no signal net, so that the clock tree keeps its routes where it
    # can. Supply nets keep theirs.
    set nets {}
    foreach {match sources} [regexp -all -inline {srcs: ([^\n]*)} $text] {
      set signal {}
      set clock {}
      # The names keep their escapes, so the line is split on spaces and not
      # read as a Tcl list.
      foreach source [split [string trim $sources] " "] {
        if {![string match net:* $source]} {
          continue
        }
        set name [string range $source 4 end]
        set net [$block findNet $name]
        if {$net eq "NULL"} {
          set net [$block findNet [string map {\\ {}} $name]]
        }
        if {$net eq "NULL"} {
          error "marker report names net $name, which is not in the database"
        }
        switch [$net getSigType] {
          SIGNAL { lappend signal $net }
          CLOCK { lappend clock $net }
        }
      }
      lappend nets {*}[expr {[llength $signal] > 0 ? $signal : $clock}]
    }
    set destroyed 0
    foreach net [lsort -unique $nets] {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
      }
    }
    puts "route round $round: $destroyed nets named by markers lose their wires"
  }
}

proc diode_names {block} {
  set names {}
  foreach inst [$block getInsts] {
    if {[string match ANTENNA_* [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  return [lsort $names]
}

# Hold the free diode names
# repair_antennas names its diodes by a count, and on this database it
# crashed (a null cell in setDiodeLoc) where the name was taken: the base
# flow removed some of its diodes, which left gaps below the highest name.
# Each free name is held by an unplaced placeholder during the repair.
proc hold_diode_names {block} {
  set indices {}
  foreach inst [$block getInsts] {
    if {[regexp {^ANTENNA_([0-9]+)$} [$inst getName] match index]} {
      lappend indices $index
    }
  }
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
  set placeholders {}
  for {set index 0} {$index <= [tcl::mathfunc::max -1 {*}$indices]} {incr index} {
    if {[$block findInst ANTENNA_$index] eq "NULL"} {
      lappend placeholders [odb::dbInst_create $block $master ANTENNA_$index]
    }
  }
  puts "diode names: [llength $indices] taken, [llength $placeholders] gaps held"
  return $placeholders
}

# New diodes that a placement report names
# A report that names no new diode is an error, since then the check failed
# on a cell that the antenna round did not place.
proc new_diodes_in_report {report_file diodes_before} {
  set report [open $report_file]
  set text [read $report]
  close $report
  set failed {}
  foreach {match sources} [regexp -all -inline {"sources": \[(.*?)\}\s*\]} $text] {
    foreach {match name} [regexp -all -inline {"name": "([^"]+)"} $sources] {
      if {[string match ANTENNA_* $name] && [lsearch -sorted $diodes_before $name] < 0} {
        lappend failed $name
      }
    }
  }
  if {[llength $failed] == 0} {
    error "placement check failed, and $report_file names no new diode"
  }
  return [lsort -unique $failed]
}

# Move diodes onto the nearest standard cell of their nets
# A diode protects every gate that its net joins on the layers below the
# one checked, wherever it stands on the net, so a diode that found no room
# at a macro's pin is moved to the standard cell of its net (not a diode)
# nearest to it, for the legalizer to place beside that cell. Returns the
# number moved; a diode whose net has no such cell stays where it is.
proc move_diodes_to_net_cells {block names} {
  set moved 0
  foreach name $names {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    set best ""
    set best_distance 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      # The diode's supply pins join the supply nets, whose nearest cell
      # would be any neighbour, so only its signal net is searched.
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if {[[$cell getMaster] isBlock] || [string match ANTENNA_* [$cell getName]]} {
          continue
        }
        lassign [$cell getLocation] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $cell
          set best_distance $distance
        }
      }
    }
    if {$best eq ""} {
      continue
    }
    # The repair can leave its diodes FIRM when its own legalization stops
    # (DPL-0036), and a FIRM cell cannot be moved: on the run of 48a080e
    # the first round stopped so (ODB-0359 on ANTENNA_8982). The diode is
    # made PLACED before it moves.
    lassign [$best getLocation] cx cy
    $inst setPlacementStatus PLACED
    $inst setLocation $cx $cy
    incr moved
  }
  return $moved
}

# New diodes far from their nets
# Returns the new diodes (not in diodes_before) that stand farther than
# reach (um, Manhattan, from the cell's origin) from every pin of their net
# that is not a diode's.
proc far_new_diodes {block diodes_before reach} {
  set dbu [$block getDbUnitsPerMicron]
  set far {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match ANTENNA_* $name] || [lsearch -sorted $diodes_before $name] >= 0} {
      continue
    }
    lassign [$inst getLocation] x y
    set nearest ""
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        if {[string match ANTENNA_* [[$other getInst] getName]]} {
          continue
        }
        lassign [$other getAvgXY] found ox oy
        set distance [expr {(abs($ox - $x) + abs($oy - $y)) / double($dbu)}]
        if {$nearest eq "" || $distance < $nearest} {
          set nearest $distance
        }
      }
    }
    if {$nearest ne "" && $nearest > $reach} {
      lappend far $name
    }
  }
  return $far
}

# Move the diodes that stand far from their nets, at the start of a pass
# Diodes placed by the global-route stage, the detailed-route stage's round
# and earlier passes are taken to the standard cell of their net nearest to
# them (move_diodes_to_net_cells) and legalized within 100 sites and 20
# rows with every other cell locked. A diode that finds no room there goes
# back to where it stood. Their nets' pins then differ from the record that
# the pass took before, so those nets lose their wires and are routed again
# with the changed nets. Returns the number of diodes moved.
proc move_far_diodes {block reach} {
  set far [far_new_diodes $block {} $reach]
  set before [dict create]
  foreach name $far {
    set inst [$block findInst $name]
    dict set before $name [list [$inst getLocation] [$inst getPlacementStatus]]
  }
  set moved [move_diodes_to_net_cells $block $far]
  set statuses [dict create]
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} {
      continue
    }
    if {[$inst getPlacementStatus] in {PLACED FIRM}} {
      dict set statuses [$inst getName] [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  catch {detailed_placement -max_displacement {100 20}} message
  dict for {name status} $statuses {
    [$block findInst $name] setPlacementStatus $status
  }
  set report [file join $::flow_build far_diodes_check.json]
  set returned 0
  if {[catch {check_placement -verbose -report_file_name $report}]} {
    set file [open $report]
    set text [read $file]
    close $file
    foreach {match sources} [regexp -all -inline {"sources": \[(.*?)\}\s*\]} $text] {
      foreach {match name} [regexp -all -inline {"name": "([^"]+)"} $sources] {
        if {[dict exists $before $name]} {
          lassign [dict get $before $name] location status
          set inst [$block findInst $name]
          $inst setLocation {*}$location
          $inst setPlacementStatus $status
          dict unset before $name
          incr returned
        }
      }
    }
    check_placement
  }
  file delete $report
  puts "far diodes: [llength $far] over $reach um from their nets' pins, $moved moved beside a cell of their net, $returned of them back for want of room"
  return [expr {$moved - $returned}]
}

# Legalize the new diodes with every other cell locked
# Every placed cell but the round's new diodes is locked, so that the
# legalizer moves only those; the statuses are restored after it.
proc legalize_new_diodes {block diodes_before round {window {100 20}}} {
  set statuses [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match ANTENNA_* $name] && [lsearch -sorted $diodes_before $name] < 0} {
      continue
    }
    if {[$inst getPlacementStatus] in {PLACED FIRM}} {
      dict set statuses $name [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  set legalized [expr {![catch {detailed_placement -max_displacement $window} message]}]
  if {!$legalized} {
    puts "antenna round $round: legalization of the moved diodes stopped: $message"
  }
  dict for {name status} $statuses {
    [$block findInst $name] setPlacementStatus $status
  }
}

# Give the new diodes the group of the gates that they guard
# Cells of the capture corridor belong to the group of its exclusive
# region, and a diode that is no member cannot stay there. On the layout of
# 7db3406 each antenna round of the second repair pass found no room for 26
# diodes, and the net left over the rule at the end included the east
# capture gate's SCE (u_capture/u_stage2_gate/net3509), whose gate and
# scan-enable repeater both lie in the corridor. A new diode whose net's
# input pins all belong to cells of one group joins that group, so that it
# may be legalized inside that group's region.
proc join_diode_groups {block diodes_before} {
  set joined 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match ANTENNA_* $name] || [lsearch -sorted $diodes_before $name] >= 0 || [$inst getGroup] ne "NULL"} {
      continue
    }
    set groups {}
    set others 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if {$cell eq $inst || [string match ANTENNA_* [$cell getName]] || ![$other isInputSignal]} {
          continue
        }
        incr others
        set group [$cell getGroup]
        dict set groups [expr {$group eq "NULL" ? "" : [$group getName]}] 1
      }
    }
    if {$others > 0 && [dict size $groups] == 1 && [lindex [dict keys $groups] 0] ne ""} {
      [$block findGroup [lindex [dict keys $groups] 0]] addInst $inst
      incr joined
    }
  }
  return $joined
}

# Repair antennas and route again, round by round
# Rerouted long nets can break the antenna rules again, so each round checks
# the wires that the last route left. Every placed cell is locked, so that
# only the new diodes move, and the free diode names are held (see
# hold_diode_names). folder takes the reports, rounds bounds the antenna
# rounds, route_iterations each route round and route_rounds the route
# rounds of each antenna round (route_until_clean).
proc repair_antennas_in_rounds {block folder rounds route_iterations route_rounds} {
  check_antennas -report_file $folder/antennas_0.rpt
  for {set round 1} {$round <= $rounds} {incr round} {
    puts "antenna round $round"
    set diodes_before [diode_names $block]

    # Lock every placed cell
    # Only the new diodes may move in the repair's own legalization.
    set statuses [dict create]
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] in {PLACED FIRM}} {
        dict set statuses [$inst getName] [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
      }
    }

    set placeholders [hold_diode_names $block]
    global_route -start_incremental
    if {[catch {repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 30} inserted]} {
      puts "antenna repair stopped: $inserted"
      set inserted 1
    }
    foreach inst $placeholders {
      odb::dbInst_destroy $inst
    }
    dict for {name status} $statuses {
      [$block findInst $name] setPlacementStatus $status
    }
    if {!$inserted} {
      global_route -end_incremental -allow_congestion
      puts "antenna round $round: no diode inserted"
      break
    }

    # Move the diodes that the placement check names, or remove them
    # The repair leaves a diode on an occupied site when its legalization
    # finds no room. On the run of b2797ca each of the three rounds left
    # 112 diodes so, outside the rows at the SRAMs' pins, and the six nets
    # that were left over the rule after them were all nets into lane 1's
    # SRAM pins (met3 and met4 side-area ratios of 4,687 to 18,566). Such a
    # diode is moved onto the standard cell of its net that lies nearest to
    # it, and the new diodes are legalized again with every other cell
    # locked. A diode that still finds no room is removed, and its net is
    # left to the next round.
    puts "antenna round $round: [join_diode_groups $block $diodes_before] diodes joined the group of their gates"

    # Move the diodes that stand far from their nets
    # The repair places a diode at the gate that it guards, and its own
    # legalization takes the nearest free site. The read gaps of the SRAM
    # rows hold no rows and the capture corridor below the south row admits
    # only its own group, so a diode for a lane 1 read pin lands at the
    # band's edge: on the layout of d89da81, 22 diodes of
    # gen_lane[1].u_lane/net2865 (addr1[5] of u_bank1_lo and u_bank0_hi,
    # pins at y 175 um) stood at y 529 to 540 um after the global-route
    # stage, each on a stub of about 355 um, and that net slewed 1.79 ns at
    # ss after the third pass. A new diode farther than diode_reach (um)
    # from every other pin of its net is moved onto the standard cell of its
    # net nearest to it, which lies on the net's route, and is legalized
    # there with the others below.
    set far [far_new_diodes $block $diodes_before 50]
    if {[llength $far] > 0} {
      set moved [move_diodes_to_net_cells $block $far]
      puts "antenna round $round: [llength $far] diodes over 50 um from their nets' pins, $moved moved beside a cell of their net"
      legalize_new_diodes $block $diodes_before $round
    } else {
      puts "antenna round $round: no diode over 50 um from its net's pins"
    }
    set placement_report $folder/placement_$round.json
    file delete $placement_report
    if {[catch {check_placement -verbose -report_file_name $placement_report}]} {
      set failed [new_diodes_in_report $placement_report $diodes_before]
      set moved [move_diodes_to_net_cells $block $failed]
      puts "antenna round $round: [llength $failed] diodes without room, $moved moved beside a cell of their net"
      legalize_new_diodes $block $diodes_before $round
      set placement_report $folder/placement_${round}_moved.json
      file delete $placement_report
      if {[catch {check_placement -verbose -report_file_name $placement_report}]} {
        # A diode guards its net wherever it joins it, so one that found no
        # room within 100 sites is legalized again within 400 sites (184 um)
        # and 40 rows. On the layout of 7db3406 the diodes of
        # gen_lane[1].u_lane/u_bank0_hi/net2709 found no room at the SRAM's
        # din0[27] nor at its driver, both in the full rows between the south
        # SRAM row and the capture corridor, and the net was left over the rule.
        set failed [new_diodes_in_report $placement_report $diodes_before]
        puts "antenna round $round: [llength $failed] diodes still without room, legalized within 400 sites"
        legalize_new_diodes $block $diodes_before $round {400 40}
        set placement_report $folder/placement_${round}_wide.json
        file delete $placement_report
      }
      if {[catch {check_placement -verbose -report_file_name $placement_report}]} {
        set failed [new_diodes_in_report $placement_report $diodes_before]
        foreach name $failed {
          set inst [$block findInst $name]
          foreach iterm [$inst getITerms] {
            $iterm disconnect
          }
          odb::dbInst_destroy $inst
        }
        puts "antenna round $round: [llength $failed] diodes without room removed"
        check_placement
      }
    }

    # Route the nets with a new diode again
    set added 0
    set rerouted 0
    foreach inst [$block getInsts] {
      if {![string match ANTENNA_* [$inst getName]] || [lsearch -sorted $diodes_before [$inst getName]] >= 0} {
        continue
      }
      incr added
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          incr rerouted
        }
      }
    }
    puts "antenna round $round: $added diodes added, $rerouted nets to route again"
    global_route -end_incremental -allow_congestion
    route_until_clean $block [list -droute_end_iter $route_iterations -drc_report_iter_step 1 -verbose 1 \
      -output_drc $folder/drc_$round.rpt] $route_rounds
    check_antennas -report_file $folder/antennas_$round.rpt
  }
}
