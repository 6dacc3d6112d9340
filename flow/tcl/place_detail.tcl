# Repair and detailed placement

source flow/tcl/setup.tcl
open_stage stitch
set block [ord::get_db_block]

# Repeat the capture bus
# Each bit runs about 2,700 um from its first register stage to its second.
# Repair buffered these nets in columns that legalization spread over some
# 60 um, and the chains stepped back across them, so that 256 bus wires
# crossed the corridor at x 2,150 um where 128 should, and the route
# overflowed there. Four repeaters on each bit, in the bit's own row at fixed
# fifths of the corridor, keep its wires straight, and repair leaves their
# nets alone. The repeaters themselves stay free, because the resizer stops
# on a net that feeds a dont_touch cell (RSZ-3006). Only loads in the
# corridor's east half move to the last repeater, so that a scan input beside
# the first stage stays on the first stage's net, which repair may still
# buffer for hold.
set repeater_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8]
set core_box [$block getCoreArea]
set corridor_step [expr {([$core_box xMax] - [$core_box xMin]) / 5}]
set held {}
set repeaters 0
foreach inst [$block getInsts] {
  if {![regexp {^u_capture/stage1_data\[(\d+)\]} [string map {\\ ""} [$inst getName]] -> bit]} {
    continue
  }
  set net [[$inst findITerm Q] getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set y [lindex [$inst getLocation] 1]
  set driven $net
  set chain {}
  for {set step 1} {$step <= 4} {incr step} {
    set repeater [odb::dbInst_create $block $repeater_master "u_capture/bus_repeater_${bit}_$step"]
    $repeater setLocation [expr {[$core_box xMin] + $step * $corridor_step + ($bit % 8) * 8000}] $y
    $repeater setPlacementStatus PLACED
    [$inst getGroup] addInst $repeater
    [$repeater findITerm A] connect $driven
    lappend chain $driven
    set driven [odb::dbNet_create $block "u_capture/bus_${bit}_$step"]
    [$repeater findITerm X] connect $driven
    incr repeaters
  }
  foreach load $loads {
    if {[lindex [[$load getInst] getLocation] 0] > [$core_box xMin] + 2.5 * $corridor_step} {
      $load disconnect
      $load connect $driven
    }
  }
  lappend held {*}[lrange $chain 1 end] $driven
}
global_connect
foreach net $held {
  $net setDoNotTouch 1
}
puts "capture bus repeaters: $repeaters"

# Buffer ports
# Name the buffer, because the resizer otherwise picks a delay cell.
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_2

# Give each tie load its own tie cell
# Synthesis leaves one conb_1 driving hundreds of constant inputs (a 4.6 ns
# slew on 347 loads), which repair_design does not split.
set tie_library [get_name [get_property [lindex [get_lib_cells */sky130_fd_sc_hd__conb_1] 0] library]]
foreach port {LO HI} {
  repair_tie_fanout -separation 5 $tie_library/sky130_fd_sc_hd__conb_1/$port
}

# Repair slew, capacitance and fanout
repair_design

# Keep capture buffers in the corridor
join_capture_group

# Legalize
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement -max_displacement {2000 400}
check_placement -verbose

# Connect supplies of new cells
global_connect

# Report
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
check_setup -verbose

save_stage place
