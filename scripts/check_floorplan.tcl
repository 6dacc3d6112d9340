# Floorplan and scan check

set database $::env(MER_CHECK_DB)
puts "check_floorplan: reading $database"
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
set halo 10.0
set target_utilization 45.0
set lane_density_limit 65.0
set die_goal 5442000.0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc pass {message} {
  puts "ok   $message"
}

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc plain_name {name} {
  return [string map {/ . \\ ""} $name]
}

set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_bottom [um [$core yMin]]
set core_right [um [$core xMax]]
set core_top [um [$core yMax]]
set die [$block getDieArea]

# Macro orientations
set expected {
  gen_lane[0].u_lane.u_bank0_lo.u_ram {north R180}
  gen_lane[0].u_lane.u_bank0_hi.u_ram {north MX}
  gen_lane[0].u_lane.u_bank1_lo.u_ram {north R180}
  gen_lane[0].u_lane.u_bank1_hi.u_ram {north MX}
  u_grant.u_profile_even.u_ram {band R0}
  u_grant.u_profile_odd.u_ram {band MY}
  gen_lane[1].u_lane.u_bank0_lo.u_ram {south MY}
  gen_lane[1].u_lane.u_bank0_hi.u_ram {south R0}
  gen_lane[1].u_lane.u_bank1_lo.u_ram {south MY}
  gen_lane[1].u_lane.u_bank1_hi.u_ram {south R0}
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [plain_name [$inst getName]] $inst
  }
}
if {[dict size $macros] != 10} {
  fail "[dict size $macros] macros found, 10 expected"
}
set rows {north {} band {} south {}}
dict for {path plan} $expected {
  lassign $plan row orientation
  if {![dict exists $macros $path]} {
    fail "macro $path missing"
    continue
  }
  set inst [dict get $macros $path]
  dict lappend rows $row $inst
  if {[$inst getOrient] ne $orientation} {
    fail "macro $path is [$inst getOrient], $orientation expected"
  } else {
    pass "macro $path $orientation"
  }
}

# Macro legality
set boxes {}
dict for {path inst} $macros {
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  if {$x % 5 != 0 || $y % 5 != 0} {
    fail "macro $path off the 5 nm manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $path outside the core"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $path is [$inst getPlacementStatus], not fixed"
  }
  foreach other $boxes {
    lassign $other other_path other_box
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macros $path and $other_path overlap"
    }
  }
  lappend boxes [list $path $box]
}
pass "macro legality checked"

# Macro gaps
# A gap between neighbours in a row is at least two halos wide. A macro at
# a core edge abuts it, stands one halo off (within a site), or leaves a row
# wide enough for taps (14 um) beyond its halo, so that no row too short for
# a tap remains.
proc edge_gap_legal {gap} {
  global halo
  return [expr {$gap == 0.0 || ($gap >= $halo && $gap < $halo + 0.46) || $gap >= $halo + 14.0}]
}
dict for {row members} $rows {
  set sorted [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $members]
  set previous_right $core_left
  set previous_name "core edge"
  set widths {}
  foreach inst $sorted {
    set gap [expr {[um [[$inst getBBox] xMin]] - $previous_right}]
    lappend widths [format %.2f $gap]
    if {$previous_name eq "core edge" ? ![edge_gap_legal $gap] : $gap < 2 * $halo} {
      fail [format "%s row: gap %.2f um between %s and %s" $row $gap $previous_name [$inst getName]]
    }
    set previous_right [um [[$inst getBBox] xMax]]
    set previous_name [$inst getName]
  }
  set gap [expr {$core_right - $previous_right}]
  lappend widths [format %.2f $gap]
  if {![edge_gap_legal $gap]} {
    fail [format "%s row: gap %.2f um to the east core edge" $row $gap]
  }
  pass "$row row gaps checked, west to east [join $widths {, }] um"
}

# Band geometry
# Lane 0 fills the band's north half and lane 1 its south half.
proc row_span {members} {
  set bottom 1e12
  set top -1e12
  foreach inst $members {
    set bottom [expr {min($bottom, [um [[$inst getBBox] yMin]])}]
    set top [expr {max($top, [um [[$inst getBBox] yMax]])}]
  }
  return [list $bottom $top]
}
lassign [row_span [dict get $rows north]] north_bottom north_top
lassign [row_span [dict get $rows south]] south_bottom south_top
set band_middle [expr {($south_top + $north_bottom) / 2}]
set lane_zero [list $band_middle [expr {$north_bottom - $halo}]]
set lane_one [list [expr {$south_top + $halo}] $band_middle]
puts [format "info band %.2f to %.2f um (%.2f um tall), corridor below %.2f um" \
  $south_top $north_bottom [expr {$north_bottom - $south_top}] [expr {$south_bottom - $halo}]]

# Keep-outs
set corridor_top [expr {$south_bottom - $halo}]
set placed 0
set in_halo 0
set in_corridor 0
set corridor_members 0
set stage_far 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set tap [string match "*tapvpwrvgnd*" [$master getName]]
  if {!$tap} {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  if {![$inst isPlaced]} {
    continue
  }
  incr placed
  set box [$inst getBBox]
  foreach entry $boxes {
    set macro_box [lindex $entry 1]
    if {[um [$box xMax]] > [um [$macro_box xMin]] - $halo && [um [$box xMin]] < [um [$macro_box xMax]] + $halo &&
        [um [$box yMax]] > [um [$macro_box yMin]] - $halo && [um [$box yMin]] < [um [$macro_box yMax]] + $halo} {
      incr in_halo
    }
  }
  set group [$inst getGroup]
  set member [expr {$group ne "NULL" && [string match capture_* [$group getName]]}]
  set name [plain_name [$inst getName]]
  if {[regexp {^u_capture\.stage1_data} $name] && [um [$box xMax]] > $core_left + 300.0} {
    incr stage_far
  }
  if {[regexp {^u_capture\.cap_out_data} $name] && [um [$box xMin]] < $core_right - 300.0} {
    incr stage_far
  }
  if {$member} {
    incr corridor_members
  }
  if {!$tap && !$member && [um [$box yMin]] < $corridor_top} {
    incr in_corridor
  }
}
if {$in_halo > 0} {
  fail "$in_halo cells inside macro halos"
} else {
  pass "no cell inside a macro halo"
}
if {$in_corridor > 0} {
  fail "$in_corridor cells outside the capture bus inside the corridor"
} else {
  pass "corridor holds only the capture bus ($corridor_members cells)"
}
if {$placed > 0 && $stage_far > 0} {
  fail "$stage_far capture flops more than 300 um from the edge of their stage's pins"
} elseif {$placed > 0} {
  pass "capture stages within 300 um of their pin edges"
}

# Starting utilization
# Measured on the floorplan database, before placement and taps.
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
set keepout 0.0
foreach entry $boxes {
  set box [lindex $entry 1]
  set keepout [expr {$keepout + ([um [$box getDX]] + 2 * $halo) * ([um [$box getDY]] + 2 * $halo)}]
}
set free_area [expr {$core_area - $keepout - ($core_right - $core_left) * ($corridor_top - $core_bottom)}]
set utilization [expr {100.0 * $cell_area / $free_area}]
if {$placed == 0} {
  if {$utilization > $target_utilization} {
    fail [format "starting utilization %.1f%% above %.0f%%" $utilization $target_utilization]
  } else {
    pass [format "starting utilization %.1f%% (%.0f um2 of cells over %.0f um2 free)" $utilization $cell_area $free_area]
  }
  set die_area [expr {[um [$die dx]] * [um [$die dy]]}]
  puts [format "info die %.2f x %.2f um, %.0f um2 against the goal of at most %.0f um2: %s" \
    [um [$die dx]] [um [$die dy]] $die_area $die_goal [expr {$die_area <= $die_goal ? "met" : "over"}]]
} else {
  puts [format "info utilization after placement %.1f%% (%.0f um2 of cells, taps excluded)" $utilization $cell_area]
}

# Lane density
# Windows 100 um wide span each lane's half of the band. The area of a
# window that macros and their halos cover is left out of it.
proc covered_area {x0 y0 x1 y1} {
  global boxes halo
  set covered 0.0
  foreach entry $boxes {
    set box [lindex $entry 1]
    set width [expr {min($x1, [um [$box xMax]] + $halo) - max($x0, [um [$box xMin]] - $halo)}]
    set height [expr {min($y1, [um [$box yMax]] + $halo) - max($y0, [um [$box yMin]] - $halo)}]
    if {$width > 0 && $height > 0} {
      set covered [expr {$covered + $width * $height}]
    }
  }
  return $covered
}

proc lane_density {bottom top} {
  global block core_left core_right
  set width 100.0
  set count [expr {int(ceil(($core_right - $core_left) / $width))}]
  set used [lrepeat $count 0.0]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
    set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
    if {$y < $bottom || $y > $top} {
      continue
    }
    set index [expr {min($count - 1, int(($x - $core_left) / $width))}]
    lset used $index [expr {[lindex $used $index] + [um [$box getDX]] * [um [$box getDY]]}]
  }
  set worst 0.0
  set worst_x 0.0
  for {set index 0} {$index < $count} {incr index} {
    set x0 [expr {$core_left + $index * $width}]
    set x1 [expr {min($x0 + $width, $core_right)}]
    set window [expr {($x1 - $x0) * ($top - $bottom) - [covered_area $x0 $bottom $x1 $top]}]
    if {$window < 0.25 * $width * ($top - $bottom)} {
      continue
    }
    set density [expr {100.0 * [lindex $used $index] / $window}]
    if {$density > $worst} {
      set worst $density
      set worst_x $x0
    }
  }
  return [list $worst $worst_x]
}
if {$placed > 0} {
  foreach {name span} [list "lane 0" $lane_zero "lane 1" $lane_one] {
    lassign [lane_density {*}$span] worst worst_x
    if {$worst >= $lane_density_limit} {
      fail [format "%s local density %.1f%% at x %.0f um, limit %.0f%%" $name $worst $worst_x $lane_density_limit]
    } else {
      pass [format "%s local density at most %.1f%% (x %.0f um)" $name $worst $worst_x]
    }
  }
}

# Pin sides and layers
set sides {
  cap_in_* left core_clk left sample_clk left fabric_clk left core_rst_n left sample_rst_n left
  fabric_rst_n left test_mode left scan_en left scan_in* left scan_out* left sc_* left
  gnt_* top ahb_* top rpt_* right cap_out_* right
}
set wrong_side 0
set wrong_layer 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set side ""
  foreach {pattern edge} $sides {
    if {[string match $pattern $name]} {
      set side $edge
      break
    }
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni {met2 met3}} {
        incr wrong_layer
        puts "  $name on $layer"
      }
      set at [dict create left [expr {[$box xMin] <= [$die xMin]}] right [expr {[$box xMax] >= [$die xMax]}] \
        top [expr {[$box yMax] >= [$die yMax]}] bottom [expr {[$box yMin] <= [$die yMin]}]]
      if {$side eq "" || ![dict get $at $side]} {
        incr wrong_side
        puts "  $name not on the $side edge"
      }
    }
  }
}
if {$wrong_side > 0} {
  fail "$wrong_side pins off their side"
} else {
  pass "every pin on its side"
}
if {$wrong_layer > 0} {
  fail "$wrong_layer pins outside met2 and met3"
} else {
  pass "every pin on met2 or met3"
}

# Supplies
# The grid is built after the floorplan, so supplies are checked on placed
# databases only.
set floating 0
foreach inst [expr {$placed > 0 ? [$block getInsts] : {}}] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $wanted} {
      incr floating
    }
  }
}
foreach net [expr {$placed > 0 ? {VDD VSS} : {}}] {
  set supply [$block findNet $net]
  if {$supply eq "NULL" || [llength [$supply getSWires]] == 0} {
    fail "supply $net has no grid"
  }
}
if {$floating > 0} {
  fail "$floating supply pins not on VDD or VSS"
} elseif {$placed > 0} {
  pass "every supply pin on VDD or VSS"
}

# Routing layers
set settings [read [open flow/tcl/groute.tcl]]
if {![regexp {set_routing_layers -signal met1-met4 -clock met3-met4} $settings]} {
  fail "global route is not limited to met1 to met4"
} else {
  pass "routing layers met1 to met4"
}
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getRoutingLevel] > 4} {
      incr high_wires
    }
  }
}
if {$high_wires > 0} {
  fail "$high_wires route guides above met4"
}

# Scan chains
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 40} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set next [$inst findITerm A]
    }
    if {$next eq "NULL"} {
      break
    }
    set net [$next getNet]
  }
  return ""
}

# Follow buffers from a net to the scan inputs it reaches
proc scan_loads {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} {
        lappend found $inst
      } elseif {[string match "*__buf_*" [[$inst getMaster] getName]] || [string match "*__clkbuf_*" [[$inst getMaster] getName]]} {
        set output [$inst findITerm X]
        if {[$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $found
}

proc reaches_port {net port} {
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match "*__buf_*" [[$inst getMaster] getName]]} {
        set output [$inst findITerm X]
        if {[$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return 0
}

set scan_total 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    incr scan_total
  }
}
set chain_clocks {core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk sample_clk fabric_clk}
set stitched 0
if {$placed > 0} {
  for {set index 0} {$index < 10} {incr index} {
    set clock [lindex $chain_clocks $index]
    set port [$block findBTerm "scan_in\[$index\]"]
    set net [$port getNet]
    set length 0
    set mixed 0
    set last ""
    set ended 0
    while {$net ne "NULL" && $length <= $scan_total} {
      if {[reaches_port $net "scan_out\[$index\]"]} {
        set ended 1
        break
      }
      set loads [scan_loads $net]
      if {[llength $loads] != 1} {
        break
      }
      set last [lindex $loads 0]
      incr length
      if {[clock_port [$last findITerm CLK]] ne $clock} {
        incr mixed
      }
      set net [[$last findITerm Q] getNet]
    }
    incr stitched $length
    if {!$ended} {
      fail "chain $index breaks after $length flops"
    } elseif {$mixed > 0} {
      fail "chain $index has $mixed flops off $clock"
    } elseif {[string match "*sync_meta*" [$last getName]]} {
      fail "chain $index ends on the synchronizer stage [$last getName]"
    } else {
      pass "chain $index on $clock: $length flops, last [$last getName]"
    }
  }
  if {$stitched != $scan_total} {
    fail "chains hold $stitched of $scan_total scan flops"
  } else {
    pass "chains hold all $scan_total scan flops"
  }
}

puts "check_floorplan: $failures failures"
if {$failures > 0} {
  exit 1
}
