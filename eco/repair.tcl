# ECO repair and incremental global route

source eco/setup.tcl
set base_db $::env(ECO_BASE_DB)
set parasitics $::env(ECO_PARASITICS)
open_eco_stage $base_db
set block [ord::get_db_block]

# Read sign-off's parasitics
# The slow corner takes the maximum RC extraction and the fast corner the
# minimum one, as sign-off times them.
read_spef -corner slow $parasitics/ss_100C_1v60.spef
read_spef -corner fast $parasitics/ff_n40C_1v95.spef
report_eco_timing "base database, 60 ps hold uncertainty, 1.0 ns transition"

# Record the base
set base_cells [cell_places $block]
puts "base: [dict size $base_cells] standard cells, fill, decap and taps left out"
file mkdir $eco_build/repair
set record [open $eco_build/repair/base_cells.txt w]
dict for {name place} $base_cells {
  puts $record [list $name {*}$place]
}
close $record
remove_fillers
set base_masters [dict create]
foreach inst [$block getInsts] {
  dict set base_masters [$inst getName] [[$inst getMaster] getName]
}

# Record each signal net's pins
# A net whose pins, or whose cells' masters or places, differ after the ECO
# loses its wires and is routed again.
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
set base_pins [net_pins $block]

# Freeze the clock tree
# Clock nets and their buffers are marked dont_touch for the repair, and
# released again before the database is written. Sinks and clock gates stay
# free, because the resizer cannot buffer a net that loads a dont_touch cell
# (RSZ-3006), but their masters' families are kept from sizing, because a
# resized flop would change a clock pin and its route.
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
hold_clock_tree $block 1
set sink_families {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$master isBlock] && ![regexp {__(clk)?(buf|inv)|__diode} [$master getName]]} {
      lappend sink_families [regsub {_[0-9]+$} [$master getName] {}]
    }
  }
}
set sink_families [lsort -unique $sink_families]
foreach family $sink_families {
  set_dont_use [get_lib_cells */${family}_*]
}
puts "clock sinks: [llength $sink_families] cell families kept from sizing: $sink_families"

# Start the incremental global route
# The guides stage's layer adjustments are used again, so that the new
# guides take the same room as the base route's.
set_global_routing_layer_adjustment met1 0.2
set_global_routing_layer_adjustment met2 0.15
set_global_routing_layer_adjustment met3 0.05
set_global_routing_layer_adjustment met4 0.05
global_route -start_incremental

# Repair transitions and capacitance
# Transitions go first, because hold repair must see the final slews.
repair_design
report_eco_timing "after transition repair"

# Repair hold
repair_timing -hold -hold_margin 0.0 -verbose
report_eco_timing "after hold repair"

# Release the clock tree
hold_clock_tree $block 0

# Lock the unchanged cells
# Only new and resized cells may move in legalization. Each locked cell gets
# its own status back afterwards.
set statuses [dict create]
set movable 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set status [$inst getPlacementStatus]
  if {$status ni {PLACED FIRM}} {
    continue
  }
  if {[dict exists $base_masters $name] && [dict get $base_masters $name] eq [[$inst getMaster] getName]} {
    dict set statuses $name $status
    $inst setPlacementStatus LOCKED
  } elseif {![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    incr movable
  }
}
puts "legalization: [dict size $statuses] cells locked, $movable new or resized cells free"

# Legalize the new and resized cells
# New cells keep the tie cells' padding, but the base database already has
# tie cells beside other cells (392 padding markers), which the legalizer's
# own check reports as a failure. Its error is passed over, and the check
# without padding must then be clean.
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
report_cell_changes "ECO" $base_cells [cell_places $block]

# Destroy the wires of changed nets
set destroyed 0
set clock_changed {}
dict for {name terms} [net_pins $block] {
  if {![dict exists $base_pins $name] || [dict get $base_pins $name] eq $terms} {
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
  error "the ECO changed [llength $clock_changed] clock nets: [lrange $clock_changed 0 9]"
}

# End the incremental global route
# Only the changed nets are routed, on a route whose overflow the guides
# stage had already checked, so congestion is allowed and reported.
global_route -end_incremental -allow_congestion -verbose
global_connect

save_eco_stage repair
