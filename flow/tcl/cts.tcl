# Clock tree

source flow/tcl/setup.tcl
open_stage repair
set_wire_rc -signal -layer met2
set_wire_rc -clock -layer met3
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Core tree settings
# Loads are in pF and times in ns at ss. A leaf is sized for leaf_load_limit
# of pins and estimated wire, and one whose routed net carries more than
# leaf_net_limit is split, so that clock pins stay under 150 ps at tt.
# Capture flops within capture_reach (um) of their SRAM join its group. A
# branch pad_step or more ahead of the tree's latest sink gets a pad buffer,
# and one trim_step or more ahead a smaller buffer where it drives at most
# trim_load_limit.
set core_buffer sky130_fd_sc_hd__clkbuf_16
set trim_buffer sky130_fd_sc_hd__clkbuf_8
set pad_buffer sky130_fd_sc_hd__clkbuf_4
set leaf_load_limit 0.090
set leaf_net_limit 0.100
set trim_load_limit 0.060
set capture_reach 100
set pad_step 0.22
set trim_step 0.04

# Estimated clock wire capacitance (pF/um), the platform's met3 figure
set clock_wire_cap 0.000215

# Find the pin load of a sink
proc sink_load {iterm} {
  global sink_loads
  set master [[$iterm getInst] getMaster]
  set key [$master getName]/[[$iterm getMTerm] getName]
  if {![info exists sink_loads($key)]} {
    set lib_pin [lindex [get_lib_pins */$key] 0]
    if {$lib_pin eq ""} {
      error "no Liberty pin for $key"
    }
    set sink_loads($key) [get_property $lib_pin capacitance]
  }
  return $sink_loads($key)
}

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    error "no position for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [list $x $y]
}

# Follow a net forward through buffers and inverters to the registers it feeds
proc fed_registers {net sinks} {
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[dict exists $sinks [$inst getName]]} {
      lappend registers [$inst getName]
      continue
    }
    if {[regexp {__(buf|inv|clkbuf|clkinv)_} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend registers {*}[fed_registers [$output getNet] $sinks]
        }
      }
    }
  }
  return $registers
}

# Follow a net back through buffers and inverters to the register that drives it
proc driving_register {net sinks} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  set inst [$driver getInst]
  if {[dict exists $sinks [$inst getName]]} {
    return [$inst getName]
  }
  if {[regexp {__(buf|inv|clkbuf|clkinv)_} [[$inst getMaster] getName]]} {
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        return [driving_register [$input getNet] $sinks]
      }
    }
  }
  return ""
}

# Split items into parts of equal load
# Each item is {x y load iterms}. The cut falls at the load fraction that the
# part counts give, across x or y, whichever leaves the smaller boxes.
proc split_by_load {items parts} {
  if {$parts == 1} {
    return [list $items]
  }
  set total 0.0
  foreach item $items {
    set total [expr {$total + [lindex $item 2]}]
  }
  set first_parts [expr {$parts / 2}]
  set goal [expr {$total * $first_parts / $parts}]
  set best ""
  foreach axis {0 1} {
    set sorted [lsort -real -index $axis $items]
    set sum 0.0
    set cut 0
    foreach item $sorted {
      set load [lindex $item 2]
      if {$sum + $load / 2.0 > $goal} {
        break
      }
      set sum [expr {$sum + $load}]
      incr cut
    }
    set cut [expr {max(1, min($cut, [llength $sorted] - 1))}]
    set first [lrange $sorted 0 [expr {$cut - 1}]]
    set second [lrange $sorted $cut end]
    set size [expr {[half_perimeter $first] + [half_perimeter $second]}]
    if {$best eq "" || $size < $best_size} {
      set best [list $first $second]
      set best_size $size
    }
  }
  lassign $best first second
  return [concat [split_by_load $first $first_parts] [split_by_load $second [expr {$parts - $first_parts}]]]
}

proc half_perimeter {items} {
  set xs [lsort -real -index 0 $items]
  set ys [lsort -real -index 1 $items]
  return [expr {[lindex $xs end 0] - [lindex $xs 0 0] + [lindex $ys end 1] - [lindex $ys 0 1]}]
}

# Move a point out of the macros and exclusive regions
# The point goes to the nearest edge of any box that it falls in.
proc free_spot {x y} {
  global obstacles
  foreach box $obstacles {
    lassign $box left bottom right top
    if {$x <= $left || $x >= $right || $y <= $bottom || $y >= $top} {
      continue
    }
    set distances [list [expr {$x - $left}] [expr {$right - $x}] [expr {$y - $bottom}] [expr {$top - $y}]]
    switch [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]] {
      0 { set x $left }
      1 { set x $right }
      2 { set y $bottom }
      3 { set y $top }
    }
  }
  return [list [expr {int($x)}] [expr {int($y)}]]
}

# Place a clock buffer and give it an output net
# The net takes the buffer's name with _net appended, because a Verilog
# netlist cannot hold a net and a cell of one name.
proc make_clock_buffer {name x y {master ""}} {
  global block core_buffer
  if {$master eq ""} {
    set master $core_buffer
  }
  lassign [free_spot $x $y] x y
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  return $inst
}

# Build one branch of the tree
# A branch with no fanout left is a leaf and drives its sinks. Otherwise it
# splits its items into equal loads and drives one branch for each part.
# SRAM groups stay whole down to the last branch, which splits them among
# its leaves with everything else.
proc build_branch {items fanouts name level} {
  global tree_children tree_parent tree_level leaf_pins
  if {[llength $fanouts] == 1} {
    set expanded {}
    foreach item $items {
      if {[llength $item] > 4} {
        lappend expanded {*}[lindex $item 4]
      } else {
        lappend expanded $item
      }
    }
    set items $expanded
  }
  if {[llength $fanouts] == 0} {
    set sum_x 0.0
    set sum_y 0.0
    set pins {}
    foreach item $items {
      lassign $item x y load iterms
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      lappend pins {*}$iterms
    }
    set count [llength $items]
    set inst [make_clock_buffer $name [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    set net [[$inst findITerm X] getNet]
    foreach iterm $pins {
      $iterm connect $net
    }
    dict set tree_level $name $level
    dict set leaf_pins $name $pins
    return $inst
  }
  set children {}
  set index 0
  foreach part [split_by_load $items [lindex $fanouts 0]] {
    lappend children [build_branch $part [lrange $fanouts 1 end] ${name}_$index [expr {$level + 1}]]
    incr index
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach child $children {
    lassign [$child getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $children]
  set inst [make_clock_buffer $name [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  set net [[$inst findITerm X] getNet]
  foreach child $children {
    [$child findITerm A] connect $net
    dict lappend tree_children $name [$child getName]
    dict set tree_parent [$child getName] $name
  }
  dict set tree_level $name $level
  return $inst
}

# Find the latest sink arrival under every branch
proc latest_arrivals {} {
  global tree_children tree_level leaf_pins
  set latest {}
  dict for {leaf pins} $leaf_pins {
    set worst 0.0
    foreach pin [get_pins -of_objects [get_nets ${leaf}_net]] {
      if {[get_property $pin direction] eq "input"} {
        set worst [expr {max($worst, [get_property $pin arrival_max_rise])}]
      }
    }
    dict set latest $leaf $worst
  }
  set levels [lsort -integer -unique [dict values $tree_level]]
  foreach level [lreverse $levels] {
    dict for {name children} $tree_children {
      if {[dict get $tree_level $name] != $level} {
        continue
      }
      set worst 0.0
      foreach child $children {
        set worst [expr {max($worst, [dict get $latest $child])}]
      }
      dict set latest $name $worst
    }
  }
  return $latest
}

# Find the load of a net, pins and estimated wire
proc net_load {net} {
  sta::redirect_string_begin
  report_net -digits 4 $net
  set text [sta::redirect_string_end]
  if {![regexp {Total capacitance: ([0-9.]+)} $text -> load]} {
    error "no capacitance reported for $net"
  }
  return $load
}

# Trim the branches that are early
# Top down, a branch buffer that is trim_step or more ahead of the goal is
# swapped for a smaller one, and swapped back where that makes its branch
# later than the goal. Only a buffer that drives at most trim_load_limit is
# trimmed, because the smaller buffer on a long net kept the clock pin slew
# but made its branch follow every change of the route. Parasitics are
# estimated again after each swap, because the timer keeps the delays of a
# buffer's old size until then.
proc trim_early_branches {goal} {
  global block tree_level trim_buffer trim_step trim_load_limit
  set trimmed 0
  foreach level [lsort -integer -unique [dict values $tree_level]] {
    set latest [latest_arrivals]
    set swapped {}
    dict for {name node_level} $tree_level {
      if {$node_level != $level || $goal - [dict get $latest $name] < $trim_step} {
        continue
      }
      if {[net_load ${name}_net] <= $trim_load_limit} {
        set inst [$block findInst $name]
        if {[[$inst getMaster] getName] ne $trim_buffer} {
          lappend swapped $inst [$inst getMaster]
          $inst swapMaster [[ord::get_db] findMaster $trim_buffer]
        }
      }
    }
    if {[llength $swapped] == 0} {
      continue
    }
    estimate_parasitics -global_routing
    set latest [latest_arrivals]
    set kept 0
    foreach {inst master} $swapped {
      if {[dict get $latest [$inst getName]] > $goal} {
        $inst swapMaster $master
      } else {
        incr kept
      }
    }
    estimate_parasitics -global_routing
    puts "core_clk level $level: $kept of [expr {[llength $swapped] / 2}] branches trimmed"
    incr trimmed $kept
  }
  puts "core_clk: $trimmed branches trimmed to $trim_buffer"
}

# Balance the tree on routed wires
# Early branches are trimmed first, the branches still pad_step or more
# early are padded, and what the pads leave is trimmed again. The goal is
# the latest sink of the tree before padding, found once, because a goal
# that followed the padded branches would creep. Top down, a branch that is
# pad_step or more ahead of the goal gets a pad buffer beside its input, and
# the level is timed again until no branch is that early. One pad adds 0.20
# to 0.24 ns at ss, so a padded branch ends at most 20 ps after the goal.
proc balance_tree {} {
  global block root tree_level pad_buffer pad_step pad_index
  set latest [latest_arrivals]
  set goal [dict get $latest [$root getName]]
  trim_early_branches $goal
  set latest [latest_arrivals]
  set pad_count 0
  foreach level [lsort -integer -unique [dict values $tree_level]] {
    while {1} {
      set early {}
      dict for {name node_level} $tree_level {
        if {$node_level == $level && $goal - [dict get $latest $name] >= $pad_step} {
          lappend early $name
        }
      }
      if {[llength $early] == 0} {
        break
      }
      global_route -start_incremental
      foreach name $early {
        set input [[$block findInst $name] findITerm A]
        set feed [$input getNet]
        lassign [[$block findInst $name] getLocation] x y
        set pad [make_clock_buffer ${name}_pad[incr pad_index] $x $y $pad_buffer]
        [$pad findITerm A] connect $feed
        $input connect [[$pad findITerm X] getNet]
      }
      global_route -end_incremental -allow_congestion
      estimate_parasitics -global_routing
      puts "core_clk level $level: [llength $early] pad buffers"
      incr pad_count [llength $early]
      set latest [latest_arrivals]
    }
  }
  puts "core_clk: $pad_count pad buffers"
  trim_early_branches $goal
  set arrivals {}
  foreach pin [all_registers -clock core_clk -clock_pins -edge_triggered] {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  set arrivals [lsort -real $arrivals]
  puts [format "core_clk on routed wires at ss: %.3f to %.3f ns, skew %.3f" \
    [lindex $arrivals 0] [lindex $arrivals end] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
}

# Take the core clock sinks off their net
# The builder then finds no core_clk sink and builds only the other clocks.
set core_net [[$block findBTerm core_clk] getNet]
set core_sinks {}
set sink_count 0
foreach iterm [$core_net getITerms] {
  if {[$iterm isInputSignal]} {
    dict lappend core_sinks [[$iterm getInst] getName] $iterm
    $iterm disconnect
    incr sink_count
  }
}
puts "core_clk sinks taken off their net: $sink_count"

# Record the sample clock's sinks
# Its registers that no clock gate drives are balanced by hand below.
set sample_registers {}
set sample_gates {}
foreach iterm [[[$block findBTerm sample_clk] getNet] getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  if {[string match *dlclkp* [[$inst getMaster] getName]]} {
    lappend sample_gates [$inst getName]
  } else {
    lappend sample_registers [list [$inst getName] [[$iterm getMTerm] getName]]
  }
}
puts "sample_clk: [llength $sample_gates] clock gates, [llength $sample_registers] registers without a gate"

# Build the other trees
# The root nets get no non-default rule, because repair after a tree with
# rules stopped on ODB-0445 and the global router on GRT-0183.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -apply_ndr none
report_cts

# Collect the obstacles to clock buffers
set obstacles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach region [$block getRegions] {
  if {[$region getRegionType] eq "EXCLUSIVE"} {
    foreach box [$region getBoundaries] {
      lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

# Estimate each sink's share of leaf wire
# A sink among n others in a square of side s adds about 0.7 s / sqrt(n) of
# tree wire. Sinks are counted in 50 um bins and their eight neighbours.
set bin [expr {50 * $dbu}]
set sink_points {}
dict for {name iterms} $core_sinks {
  foreach iterm $iterms {
    lassign [pin_location $iterm] x y
    dict set sink_points $iterm [list $x $y]
    dict incr bin_count "[expr {$x / $bin}],[expr {$y / $bin}]"
  }
}
set sink_weight {}
dict for {iterm point} $sink_points {
  lassign $point x y
  set column [expr {$x / $bin}]
  set row [expr {$y / $bin}]
  set count 0
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set key "[expr {$column + $dx}],[expr {$row + $dy}]"
      if {[dict exists $bin_count $key]} {
        incr count [dict get $bin_count $key]
      }
    }
  }
  set wire [expr {min(0.7 * 150.0 / sqrt($count), 150.0)}]
  dict set sink_weight $iterm [expr {[sink_load $iterm] + $wire * $clock_wire_cap}]
}

proc sink_item {iterm} {
  global sink_points sink_weight
  return [list {*}[dict get $sink_points $iterm] [dict get $sink_weight $iterm] [list $iterm]]
}

# Group each SRAM with its capture flops
# The clock pins of an SRAM and the flops beside it that take its read data
# are one item down to the last branch, so that they share one cluster.
set items {}
set grouped {}
set sram_groups {}
foreach inst [$block getInsts] {
  if {![dict exists $core_sinks [$inst getName]] || ![[$inst getMaster] isBlock]} {
    continue
  }
  set capture {}
  set writers {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      lappend capture {*}[fed_registers $net $core_sinks]
    } else {
      lappend writers [driving_register $net $core_sinks]
    }
  }
  set capture [lsort -unique $capture]
  set writers [lsort -unique [lsearch -all -inline -not -exact $writers ""]]
  if {[llength $capture] == 0} {
    error "no capture flops found for [$inst getName]"
  }
  set box [$inst getBBox]
  set members {}
  set beside 0
  foreach name $capture {
    foreach iterm [dict get $core_sinks $name] {
      lassign [dict get $sink_points $iterm] x y
      set distance [expr {(max([$box xMin] - $x, 0, $x - [$box xMax]) + max([$box yMin] - $y, 0, $y - [$box yMax])) / double($dbu)}]
      if {$distance <= $capture_reach} {
        lappend members [sink_item $iterm]
        dict set grouped $name 1
        incr beside
      }
    }
  }

  # Give a clock pin with no flop of its group near it the weight of a
  # whole leaf, so that it gets a leaf of its own in the group's branch.
  # The write clock of a state SRAM lies on the far side of the macro, and
  # its wire would otherwise slow the clock at the flops of a shared leaf.
  foreach iterm [dict get $core_sinks [$inst getName]] {
    lassign [dict get $sink_points $iterm] pin_x pin_y
    set nearest ""
    foreach member $members {
      lassign $member x y
      set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    set item [sink_item $iterm]
    if {$nearest eq "" || $nearest > $capture_reach} {
      lset item 2 $leaf_load_limit
    }
    lappend members $item
  }
  set sum_x 0.0
  set sum_y 0.0
  set weight 0.0
  foreach member $members {
    lassign $member x y load
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    set weight [expr {$weight + $load}]
  }
  set count [llength $members]
  lappend items [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $weight {} $members]
  dict set grouped [$inst getName] 1
  dict set sram_groups [$inst getName] [list $capture $writers]
  puts [format "%s: %d capture flops, %d beside it, %d write port registers, group %.1f fF" \
    [$inst getName] [llength $capture] $beside [llength $writers] [expr {$weight * 1000}]]
}

# Collect the other sinks
dict for {name iterms} $core_sinks {
  if {![dict exists $grouped $name]} {
    foreach iterm $iterms {
      lappend items [sink_item $iterm]
    }
  }
}
set total_load 0.0
foreach item $items {
  set total_load [expr {$total_load + [lindex $item 2]}]
}

# Choose the fanout of each level
# Levels of four are cut down from the top, as far as the leaves still hold
# their load limit, so that every sink sits the same number of levels deep.
set leaves_needed [expr {int(ceil($total_load / $leaf_load_limit))}]
set fanouts {}
set product 1
while {$product < $leaves_needed} {
  lappend fanouts 4
  set product [expr {$product * 4}]
}
for {set level 0} {$level < [llength $fanouts]} {incr level} {
  while {[lindex $fanouts $level] > 2} {
    set smaller [expr {$product / [lindex $fanouts $level] * ([lindex $fanouts $level] - 1)}]
    if {$smaller < $leaves_needed} {
      break
    }
    lset fanouts $level [expr {[lindex $fanouts $level] - 1}]
    set product $smaller
  }
}
puts [format "core_clk: %d items, %.1f pF of pins and wire, fanouts %s, %d leaves" \
  [llength $items] $total_load [join $fanouts " x "] $product]

# Build the core tree
set tree_children {}
set tree_parent {}
set pad_index 0
set tree_level {}
set leaf_pins {}
set root [build_branch $items $fanouts core_clk_tree 0]
[$root findITerm A] connect $core_net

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

# Read the constraints again
# Port delays now count from the mean arrival at the registers.
set ::clock_tree_built 1
read_sdc flow/sdc/mer.sdc
unset_case_analysis [get_ports {test_mode scan_en}]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -clocks core_clk -scenes slow

# Legalize the tree
join_capture_group
detailed_placement -max_displacement {2000 400}
estimate_parasitics -placement
report_clock_latency -clocks core_clk -scenes slow

# Route globally
# The tree is balanced on routed wires, with the layers of the global-route
# stage. The SRAMs block met1 to met4, so a branch that reaches across a
# macro row runs around it, and the placement estimate, which runs straight
# across, missed up to 0.5 ns on such branches.
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.25
set_global_routing_layer_adjustment met2 0.2
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
global_route -allow_congestion -congestion_iterations 10 -resistance_aware
estimate_parasitics -global_routing
report_clock_latency -clocks core_clk -scenes slow

# Split the heavy leaves
# A leaf whose net, wire included, carries more than leaf_net_limit gets a
# second leaf buffer beside it on the same branch, which takes half of its
# sinks. The wire estimate that sized the leaves misses leaves that reach
# across a gap or to a lone pin.
set split_count 0
global_route -start_incremental
dict for {leaf pins} $leaf_pins {
  if {[llength $pins] < 2 || [net_load ${leaf}_net] <= $leaf_net_limit} {
    continue
  }
  set parts {}
  foreach iterm $pins {
    lappend parts [sink_item $iterm]
  }
  lassign [split_by_load $parts 2] first second
  set sum_x 0.0
  set sum_y 0.0
  foreach item $second {
    set sum_x [expr {$sum_x + [lindex $item 0]}]
    set sum_y [expr {$sum_y + [lindex $item 1]}]
  }
  set count [llength $second]
  set twin [make_clock_buffer ${leaf}_split [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  set twin_net [[$twin findITerm X] getNet]
  [$twin findITerm A] connect [[[$block findInst $leaf] findITerm A] getNet]
  set first_pins {}
  foreach item $first {
    lappend first_pins {*}[lindex $item 3]
  }
  set second_pins {}
  foreach item $second {
    foreach iterm [lindex $item 3] {
      $iterm connect $twin_net
      lappend second_pins $iterm
    }
  }
  set parent [dict get $tree_parent $leaf]
  dict set leaf_pins $leaf $first_pins
  dict set leaf_pins [$twin getName] $second_pins
  dict set tree_level [$twin getName] [dict get $tree_level $leaf]
  dict lappend tree_children $parent [$twin getName]
  dict set tree_parent [$twin getName] $parent
  incr split_count
}
global_route -end_incremental -allow_congestion
puts "core_clk: $split_count leaves split"
estimate_parasitics -global_routing

# Give far sinks leaves of their own
# The leaves are cut by load, across x or y, so a few sinks beyond an SRAM
# row can share a leaf with many on the near side, and their wire then runs
# round the macro. On the a83b2b5 layout two flops north of lane 0's row hung
# on a leaf 460 um south of them and slewed 405 ps at tt. The sinks of each
# leaf are grouped by chains of gaps up to stray_reach (um). The heaviest
# group keeps the leaf, whose buffer moves to its centre when a sink lies
# farther than stray_reach from it, and each other group gets a leaf buffer of
# its own on the same branch.
set stray_reach 150
set stray_leaves 0
set moved_leaves 0
global_route -start_incremental
dict for {leaf pins} $leaf_pins {
  set points {}
  foreach iterm $pins {
    lappend points [pin_location $iterm]
  }

  # group the sinks by chains of short gaps
  set count [llength $pins]
  set group_of [lrepeat $count -1]
  set groups {}
  for {set first 0} {$first < $count} {incr first} {
    if {[lindex $group_of $first] >= 0} {
      continue
    }
    set index [llength $groups]
    lset group_of $first $index
    set members [list $first]
    for {set next 0} {$next < [llength $members]} {incr next} {
      lassign [lindex $points [lindex $members $next]] x y
      for {set other 0} {$other < $count} {incr other} {
        if {[lindex $group_of $other] >= 0} {
          continue
        }
        lassign [lindex $points $other] other_x other_y
        if {abs($other_x - $x) + abs($other_y - $y) <= $stray_reach * $dbu} {
          lset group_of $other $index
          lappend members $other
        }
      }
    }
    lappend groups $members
  }

  # keep the heaviest group on the leaf
  set heaviest 0
  set heaviest_load -1.0
  for {set index 0} {$index < [llength $groups]} {incr index} {
    set load 0.0
    foreach member [lindex $groups $index] {
      set load [expr {$load + [sink_load [lindex $pins $member]]}]
    }
    if {$load > $heaviest_load} {
      set heaviest $index
      set heaviest_load $load
    }
  }

  set inst [$block findInst $leaf]
  set feed [[$inst findITerm A] getNet]
  set parent [dict get $tree_parent $leaf]
  set stray_index 0
  for {set index 0} {$index < [llength $groups]} {incr index} {
    set sum_x 0.0
    set sum_y 0.0
    set group_pins {}
    foreach member [lindex $groups $index] {
      lassign [lindex $points $member] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      lappend group_pins [lindex $pins $member]
    }
    set size [llength $group_pins]
    set centre_x [expr {$sum_x / $size}]
    set centre_y [expr {$sum_y / $size}]

    # move the leaf buffer to the sinks that it keeps
    if {$index == $heaviest} {
      lassign [$inst getLocation] buffer_x buffer_y
      set farthest 0
      foreach member [lindex $groups $index] {
        lassign [lindex $points $member] x y
        set farthest [expr {max($farthest, abs($x - $buffer_x) + abs($y - $buffer_y))}]
      }
      if {$farthest > $stray_reach * $dbu} {
        lassign [free_spot $centre_x $centre_y] x y
        $inst setLocation $x $y
        puts [format "core_clk: leaf %s moved to %.1f %.1f, its farthest sink was %.0f um away" \
          $leaf [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {$farthest / double($dbu)}]]
        incr moved_leaves
      }
      dict set leaf_pins $leaf $group_pins
      continue
    }

    # hang a far group on a leaf of its own
    set stray [make_clock_buffer ${leaf}_far[incr stray_index] $centre_x $centre_y]
    set stray_net [[$stray findITerm X] getNet]
    [$stray findITerm A] connect $feed
    foreach iterm $group_pins {
      $iterm connect $stray_net
    }
    dict set leaf_pins [$stray getName] $group_pins
    dict set tree_level [$stray getName] [dict get $tree_level $leaf]
    dict lappend tree_children $parent [$stray getName]
    dict set tree_parent [$stray getName] $parent
    puts [format "core_clk: %d sinks of leaf %s near %.1f %.1f on leaf %s" $size $leaf \
      [expr {$centre_x / double($dbu)}] [expr {$centre_y / double($dbu)}] [$stray getName]]
    incr stray_leaves
  }
}
global_route -end_incremental -allow_congestion
puts "core_clk: $stray_leaves leaves added for far sinks, $moved_leaves leaf buffers moved"
estimate_parasitics -global_routing

# Balance the tree on calibrated wire capacitance
# The platform's layer values underestimate the routed clock wires. On the
# detailed route of the layout begun at d89da81, the extracted capacitance of
# the core_clk nets at ss was 1.28 times the estimate at the median, and the
# tree that this stage had balanced to 0.217 ns read 0.448 ns there: its
# longest branch nets gain the most. With every layer's capacitance scaled
# by 1.28, this stage's own global route of ebde230 read 0.357 ns and put the
# latest and the earliest sinks under the same branches as the extraction
# (core_clk_tree_0_1_2_0 and core_clk_tree_1_0). The tree is balanced with
# that scale, and the platform's values come back before the sample clock is
# balanced and timing is repaired.
set clock_cap_scale 1.28
proc scale_layer_capacitance {scale} {
  # The platform's values (setRC.tcl): capacitance and resistance per um.
  # set_layer_rc sets a value that it is not given to zero.
  foreach {layer cap res} {li1 1.499e-04 7.176e-02 met1 1.72375e-04 8.929e-04
                           met2 1.36233e-04 8.929e-04 met3 2.14962e-04 1.567e-04
                           met4 1.48128e-04 1.567e-04 met5 1.54087e-04 1.781e-05} {
    set_layer_rc -layer $layer -capacitance [expr {$cap * $scale}] -resistance $res
  }
}
scale_layer_capacitance $clock_cap_scale
estimate_parasitics -global_routing
balance_tree
source $platform_dir/setRC.tcl
estimate_parasitics -global_routing
set arrivals {}
foreach pin [all_registers -clock core_clk -clock_pins -edge_triggered] {
  lappend arrivals [get_property $pin arrival_max_rise]
}
set arrivals [lsort -real $arrivals]
puts [format "core_clk on routed wires at ss, platform values: %.3f to %.3f ns, skew %.3f" \
  [lindex $arrivals 0] [lindex $arrivals end] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]

# Balance the sample clock's ungated registers
# The builder hung the registers of sample_clk that no gate drives (the
# capture's two valid flags and the reset synchroniser) on a tree of their
# own, rooted beside the synchroniser, and clustered the west flag with the
# synchroniser 2 mm away. On the 6fab9f0 layout those clock pins reached 4.23
# to 4.82 ns at ss against 3.60 for the gated capture flops, with 1.07 ns of
# slew at the synchroniser. Each such register now gets a leaf buffer beside
# it, fed from the input net of the nearest capture gate, and pad buffers
# ahead of the leaf until it lies within pad_step of the latest gated
# register. The builder's buffers that are left without a load are removed.
# A register farther than sample_reach (um) from that gate is fed from the
# net one buffer above it instead. On the a83b2b5 layout the synchroniser's
# two leaves, 1.1 mm from the west gate, loaded that gate's branch alone, and
# its flops were clocked 0.40 ns after those of the east gate at ss.
proc sample_gated_latest {} {
  global sample_registers
  set own {}
  foreach register $sample_registers {
    lappend own [join $register /]
  }
  set latest 0.0
  foreach pin [all_registers -clock sample_clk -clock_pins -edge_triggered] {
    if {[get_full_name $pin] ni $own} {
      set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    }
  }
  return $latest
}

# Only the sample clock's buffers are looked at: the builder's dummy loads
# on the fabric tree have no load by design.
proc remove_unloaded_clock_buffers {} {
  global block
  set removed 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      if {![regexp {__(clkbuf|clkdlybuf|buf|clkinv|inv)_} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
        continue
      }
      set input [$inst findITerm A]
      set output [$inst findITerm X]
      if {$input eq "NULL" || $output eq "NULL" || [$input getNet] eq "NULL"} {
        continue
      }
      set input_net [$input getNet]
      if {![string match *sample_clk* [$inst getName]] &&
          !([string match *sample_clk* [$input_net getName]] && [$input_net getSigType] eq "CLOCK")} {
        continue
      }
      set net [$output getNet]
      set loads 0
      if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal]} {
            incr loads
          }
        }
        incr loads [llength [$net getBTerms]]
      }
      if {$loads > 0} {
        continue
      }
      $input disconnect
      if {$net ne "NULL"} {
        $output disconnect
        odb::dbNet_destroy $net
      }
      odb::dbInst_destroy $inst
      incr removed
      set changed 1
    }
  }
  return $removed
}

set sample_reach 200
global_route -start_incremental
set sample_leaves {}
foreach register $sample_registers {
  lassign $register name pin
  set iterm [[$block findInst $name] findITerm $pin]
  lassign [pin_location $iterm] x y
  set nearest ""
  set distance 0
  foreach gate $sample_gates {
    lassign [pin_location [[$block findInst $gate] findITerm CLK]] gate_x gate_y
    set gate_distance [expr {abs($gate_x - $x) + abs($gate_y - $y)}]
    if {$nearest eq "" || $gate_distance < $distance} {
      set nearest $gate
      set distance $gate_distance
    }
  }
  set feed [[[$block findInst $nearest] findITerm CLK] getNet]
  if {$distance > $sample_reach * $dbu} {
    set feed [[[[$feed getFirstOutput] getInst] findITerm A] getNet]
  }
  set leaf [make_clock_buffer sample_leaf_[llength $sample_leaves] $x $y $pad_buffer]
  $iterm disconnect
  $iterm connect [[$leaf findITerm X] getNet]
  [$leaf findITerm A] connect $feed
  lappend sample_leaves [list [$leaf getName] $name/$pin]
  puts [format "sample_clk: %s/%s on leaf %s, fed from %s (%.0f um from %s)" $name $pin [$leaf getName] \
    [$feed getName] [expr {$distance / double($dbu)}] $nearest]
}
puts "sample_clk: [remove_unloaded_clock_buffers] buffers without a load removed"
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
set sample_goal [sample_gated_latest]
set sample_pads 0
while {1} {
  set early {}
  foreach leaf $sample_leaves {
    lassign $leaf name pin
    if {$sample_goal - [get_property [get_pins $pin] arrival_max_rise] >= $pad_step} {
      lappend early $name
    }
  }
  if {[llength $early] == 0 || $sample_pads > 40} {
    break
  }
  global_route -start_incremental
  foreach name $early {
    set input [[$block findInst $name] findITerm A]
    set feed [$input getNet]
    lassign [[$block findInst $name] getLocation] x y
    set pad [make_clock_buffer ${name}_pad[incr pad_index] $x $y $pad_buffer]
    [$pad findITerm A] connect $feed
    $input connect [[$pad findITerm X] getNet]
    incr sample_pads
  }
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
}
foreach leaf $sample_leaves {
  lassign $leaf name pin
  puts [format "sample_clk: %s at %.3f ns at ss, gated registers' latest %.3f" $pin \
    [get_property [get_pins $pin] arrival_max_rise] $sample_goal]
}
puts "sample_clk: $sample_pads pad buffers"
if {$sample_pads > 40} {
  error "sample_clk: the ungated registers need more than 40 pad buffers"
}

# Split the heavy fabric leaves
# The tree builder clusters the fabric clock's registers by distance, and
# on the 7db3406 layout one clkbuf_16 leaf (clkbuf_3_4_0_fabric_clk) drove
# seven AHB-Lite registers over a net of 0.115 pF at sign-off's extraction,
# so that their clock pins slewed 155 to 156 ps at tt against 150. Each
# fabric leaf whose net carries more than fabric_leaf_limit on the global
# route gets a twin of its buffer at the centre of half of its sinks, split
# across x or y as the core leaves are. The limit lies below the core's
# leaf_net_limit, because that leaf read less on the global route than at
# sign-off's extraction.
set fabric_leaf_limit 0.080
set fabric_nets {}
foreach pin [all_registers -clock fabric_clk -clock_pins] {
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  dict set fabric_nets [$net getName] $net
}
set fabric_splits 0
global_route -start_incremental
foreach name [lsort [dict keys $fabric_nets]] {
  set net [dict get $fabric_nets $name]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match *clkbuf* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set load [net_load [$net getName]]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [list {*}[pin_location $iterm] [sink_load $iterm] [list $iterm]]
    }
  }
  puts [format "fabric_clk leaf %s: %.4f pF, %d sinks" [[$driver getInst] getName] $load [llength $sinks]]
  if {$load <= $fabric_leaf_limit || [llength $sinks] < 2} {
    continue
  }
  lassign [split_by_load $sinks 2] first second
  set sum_x 0.0
  set sum_y 0.0
  foreach item $second {
    set sum_x [expr {$sum_x + [lindex $item 0]}]
    set sum_y [expr {$sum_y + [lindex $item 1]}]
  }
  set count [llength $second]
  set leaf [$driver getInst]
  set twin [make_clock_buffer [$leaf getName]_split [expr {$sum_x / $count}] [expr {$sum_y / $count}] \
    [[$leaf getMaster] getName]]
  [$twin findITerm A] connect [[$leaf findITerm A] getNet]
  foreach item $second {
    foreach iterm [lindex $item 3] {
      $iterm disconnect
      $iterm connect [[$twin findITerm X] getNet]
    }
  }
  incr fabric_splits
}
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
puts "fabric_clk: $fabric_splits leaves split"

# Repair setup
# Repair works on the placement estimate, as in the stages before, and so
# sees core_clk arrivals that differ from the routed ones by up to 0.5 ns.
# The global-route stage repairs again on routed wires.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0 -max_passes 6 -repair_tns 20

# Repair hold at both corners
# Hold is repaired with 50 ps to spare, because a later ECO raises the hold
# uncertainty from 40 to 60 ps and 30 ps must still be left after it.
repair_hold 0.05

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

# Report the core leaves
set leaf_loads {}
set leaf_sinks {}
dict for {leaf pins} $leaf_pins {
  lappend leaf_loads [net_load ${leaf}_net]
  lappend leaf_sinks [llength $pins]
}
set leaf_loads [lsort -real $leaf_loads]
set leaf_sinks [lsort -integer $leaf_sinks]
set middle [expr {[llength $leaf_loads] / 2}]
puts [format "core_clk leaves: %d, load %.3f to %.3f pF (median %.3f), %d to %d sinks (median %d)" \
  [llength $leaf_loads] [lindex $leaf_loads 0] [lindex $leaf_loads end] [lindex $leaf_loads $middle] \
  [lindex $leaf_sinks 0] [lindex $leaf_sinks end] [lindex $leaf_sinks $middle]]

# Report the capture stages' clock
foreach {stage pattern} {"stage 1" u_capture/stage1_data* "stage 2" u_capture/cap_out_data*} {
  set arrivals {}
  foreach pin [get_pins $pattern/CLK] {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  set arrivals [lsort -real $arrivals]
  puts [format "sample_clk %s flops at ss: %.3f to %.3f ns" $stage [lindex $arrivals 0] [lindex $arrivals end]]
}

# Report each SRAM's clock against its registers
proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

proc clock_pins {names} {
  global core_sinks
  set pins {}
  foreach name $names {
    foreach iterm [dict get $core_sinks $name] {
      lappend pins [get_pins $name/[[$iterm getMTerm] getName]]
    }
  }
  return $pins
}

dict for {sram registers} $sram_groups {
  lassign $registers capture writers
  set line [format "%s at ss:" $sram]
  foreach iterm [dict get $core_sinks $sram] {
    set pin [get_pins $sram/[[$iterm getMTerm] getName]]
    append line [format " %s %.3f (%s)," [[$iterm getMTerm] getName] [get_property $pin arrival_max_rise] \
      [get_full_name [get_nets -of_objects $pin]]]
  }
  append line [format " capture flops %.3f, write port registers %.3f ns" \
    [mean_arrival [clock_pins $capture]] [mean_arrival [clock_pins $writers]]]
  puts $line
}

