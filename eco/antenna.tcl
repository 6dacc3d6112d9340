# ECO antenna repair

source eco/setup.tcl
source flow/tcl/routed_route.tcl
read_db $eco_build/route/route.odb
set_routing_layers -signal met1-met4 -clock met3-met4
set block [ord::get_db_block]
file mkdir $eco_build/antenna
set rounds $::env(ECO_ANTENNA_ROUNDS)
set route_iterations $::env(ECO_ANTENNA_ITERATIONS)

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

# Repair and route again, round by round
# Rerouted long nets can break the antenna rules again, so each round checks
# the wires that the last route left.
check_antennas -report_file $eco_build/antenna/antennas_0.rpt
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

  # Remove the diodes that the placement check names
  # The repair leaves a diode on an occupied site when its legalization
  # finds no room. Such a diode is removed, and its net is left to the next
  # round.
  set placement_report $eco_build/antenna/placement_$round.json
  file delete $placement_report
  if {[catch {check_placement -verbose -report_file_name $placement_report}]} {
    set report [open $placement_report]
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
      error "placement check failed, and $placement_report names no new diode"
    }
    foreach name [lsort -unique $failed] {
      set inst [$block findInst $name]
      if {$inst ne "NULL"} {
        foreach iterm [$inst getITerms] {
          $iterm disconnect
        }
        odb::dbInst_destroy $inst
      }
    }
    puts "antenna round $round: [llength [lsort -unique $failed]] diodes without room removed"
    check_placement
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
    -output_drc $eco_build/antenna/drc_$round.rpt] $::env(ECO_ROUTE_ROUNDS)
  check_antennas -report_file $eco_build/antenna/antennas_$round.rpt
}
global_connect

save_eco_stage antenna
