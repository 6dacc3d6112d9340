# Global placement

source flow/tcl/setup.tcl
open_stage taps
set block [ord::get_db_block]

# Keep logic out of the channels between SRAMs
# Logic placed between two SRAMs of a row overflowed the global route at the
# channel mouths and pushed wires across the macros. The placer counts a
# placement blockage against the capture region too (GPL-0302, then
# GPL-0307), so each gap between neighbours in a row is filled with fixed
# decap cells instead, which are removed again after global placement and
# leave the gap to repair buffers.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}
set channels {}
foreach left $macro_boxes {
  set nearest ""
  foreach right $macro_boxes {
    set bottom [expr {max([$left yMin], [$right yMin])}]
    set top [expr {min([$left yMax], [$right yMax])}]
    if {[$right xMin] <= [$left xMax] || $top <= $bottom} {
      continue
    }
    if {$nearest eq "" || [$right xMin] < [lindex $nearest 2]} {
      set nearest [list [$left xMax] $bottom [$right xMin] $top]
    }
  }
  if {$nearest ne ""} {
    lappend channels $nearest
  }
}

# Keep logic out of the state rows' west end gaps
# The north row's west end gap carries the AHB-Lite pins' wires into the
# band. With cells in it, the first two-row build overflowed there.
set state_master [[ord::get_db] findMaster sky130_sram_2kbyte_1rw1r_32x512_8]
set core_box [$block getCoreArea]
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $state_master} {
    continue
  }
  set box [$inst getBBox]
  set west_neighbour 0
  foreach other $macro_boxes {
    if {[$other xMax] <= [$box xMin] && [$other yMin] < [$box yMax] && [$other yMax] > [$box yMin]} {
      set west_neighbour 1
    }
  }
  if {!$west_neighbour} {
    lappend channels [list [$core_box xMin] [$box yMin] [$box xMin] [$box yMax]]
  }
}

# Keep logic out of the north channel
# The north row's write pins face the north channel, which the write buses
# reach through the row gaps. On the frozen RTL the placer filled the channel
# with lane 0 logic whose other ends sit in the upper lane channel, and the
# global route took 5,542 of its 9,106 overflows straight across the north
# row's macros, which block met1 to met4. The channel over the row is kept
# free like the gaps, and is left to repair buffers afterwards.
set row_top 0
foreach box $macro_boxes {
  set row_top [expr {max($row_top, [$box yMax])}]
}
set row_west [$core_box xMax]
foreach box $macro_boxes {
  if {[$box yMax] == $row_top} {
    set row_west [expr {min($row_west, [$box xMin])}]
  }
}
lappend channels [list $row_west $row_top [$core_box xMax] [$core_box yMax]]

set keepout_master [[ord::get_db] findMaster sky130_fd_sc_hd__decap_12]
set keepout_width [$keepout_master getWidth]
set keepouts {}
foreach row [$block getRows] {
  set row_box [$row getBBox]
  foreach channel $channels {
    lassign $channel x0 y0 x1 y1
    if {[$row_box yMin] < $y0 || [$row_box yMax] > $y1} {
      continue
    }
    set site [[$row getSite] getWidth]
    set start [expr {max($x0, [$row_box xMin])}]
    set start [expr {[$row_box xMin] + (($start - [$row_box xMin] + $site - 1) / $site) * $site}]
    set stop [expr {min($x1, [$row_box xMax])}]
    for {set x $start} {$x + $keepout_width <= $stop} {incr x $keepout_width} {
      set inst [odb::dbInst_create $block $keepout_master "channel_keepout_[llength $keepouts]"]
      $inst setOrient [$row getOrient]
      $inst setLocation $x [$row_box yMin]
      $inst setPlacementStatus FIRM
      lappend keepouts $inst
    }
  }
}
puts "channels between SRAMs and the north channel: [llength $channels], held by [llength $keepouts] fixed decap cells"

# Place the capture stages at the corridor's ends
# The first register stage must sit within 300 um of the west pins and the
# second within 300 um of the east pins. The placer pulled both to the
# middle of the corridor, which left the stages' port wires up to 2 mm long,
# and in a taller corridor its nearly empty region diverged (GPL-0305). The
# stages are therefore placed here, eight flops to a row by bit, and held
# while the placer runs.
set core_left [$core_box xMin]
set core_right [$core_box xMax]
set core_bottom [$core_box yMin]
set reach 300000
set held {}
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  set bit 0
  if {[regexp {^u_capture/stage1_data\[(\d+)\]} $name -> bit]} {
    set x [expr {$core_left + 20000 + ($bit % 8) * 30000}]
  } elseif {[regexp {^u_capture/cap_out_data\[(\d+)\]} $name -> bit]} {
    set x [expr {$core_right - 40000 - ($bit % 8) * 30000}]
  } elseif {[regexp {^u_capture/(stage1_valid|u_stage1_gate)} $name]} {
    set x [expr {$core_left + $reach / 2}]
    set bit 128
  } elseif {[regexp {^u_capture/(cap_out_valid|u_stage2_gate)} $name]} {
    set x [expr {$core_right - $reach / 2}]
    set bit 128
  } elseif {[string match u_capture/* $name]} {
    error "capture cell $name has no place in the corridor"
  } else {
    continue
  }
  $inst setLocation $x [expr {$core_bottom + 2720 + ($bit / 8) * 5440}]
  $inst setPlacementStatus FIRM
  lappend held $inst
}
puts "capture stage cells placed at the corridor ends: [llength $held]"

# Lift the corridor region while the placer runs
# An exclusive region with no movable cell diverges at once (GPL-0304), so
# the region is taken down and fixed decap cells hold the corridor instead.
# Both come back after placement.
set capture_group [$block findGroup capture_bus]
set capture_region [$capture_group getRegion]
set corridor [lindex [$capture_region getBoundaries] 0]
set corridor_box [list [$corridor xMin] [$corridor yMin] [$corridor xMax] [$corridor yMax]]
set capture_members [$capture_group getInsts]
foreach inst $capture_members {
  $capture_group removeInst $inst
}
odb::dbGroup_destroy $capture_group
odb::dbRegion_destroy $capture_region

set corridor_keepouts {}
foreach row [$block getRows] {
  set row_box [$row getBBox]
  lassign $corridor_box x0 y0 x1 y1
  if {[$row_box yMin] < $y0 || [$row_box yMax] > $y1} {
    continue
  }
  for {set x [$row_box xMin]} {$x + $keepout_width <= [$row_box xMax]} {incr x $keepout_width} {
    set inst [odb::dbInst_create $block $keepout_master "corridor_keepout_[llength $corridor_keepouts]"]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$row_box yMin]
    $inst setPlacementStatus FIRM
    lappend corridor_keepouts $inst
  }
}
puts "corridor held by [llength $corridor_keepouts] fixed decap cells"

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Spread the cells
# The target density follows the lane channels' fill, so that the cells
# spread over the whole channel height. The placer sizes its bin grid from
# the average cell area, and at 11.1 um2 it chose 512 x 512 bins of 6.0 x
# 3.7 um, on which it diverged (wirelength from 4.8 to 32 m at an overflow of
# 0.3). The grid is held at 256 x 256, on which it converges.
#
# The pins placed at the floorplan pull their cells. Without them, the AHB-Lite
# slave's bus side stayed beside the register file south of the profile
# SRAMs, and its 97 wires from the north edge had to pass those SRAMs.
global_placement -density 0.50 -bin_grid_count 256

# Place pins again
# The regions were stored at the floorplan, and the cells now pull each pin
# to its place within them.
foreach {region names} [[odb::dbStringProperty_find $block pin_groups] getValue] {
  set_io_pin_constraint -region $region -pin_names $names
}
place_pins -hor_layers met3 -ver_layers met2 -min_distance 1 -min_distance_in_tracks -corner_avoidance 0

# Place with routability
# Timing-driven iterations rebuffer every net of the design, about 30 minutes
# each at 88,000 cells, so this pass is routability-driven only and timing is
# repaired after stitching. It starts from the first pass, because a fresh
# routability pass diverged in the capture corridor (GPL-0307).
global_placement -incremental -routability_driven -density 0.50 -bin_grid_count 256

# Release the capture stages to the legalizer
foreach inst $held {
  $inst setPlacementStatus PLACED
}
foreach inst $corridor_keepouts {
  odb::dbInst_destroy $inst
}
set capture_region [odb::dbRegion_create $block capture_corridor]
$capture_region setRegionType EXCLUSIVE
odb::dbBox_create $capture_region {*}$corridor_box
set capture_group [odb::dbGroup_create $capture_region capture_bus]
foreach inst $capture_members {
  $capture_group addInst $inst
}

# Free the channels
foreach inst $keepouts {
  odb::dbInst_destroy $inst
}

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage global
