# Timing repair after placement

source flow/tcl/setup.tcl
open_stage place

# Estimate wires from the placement
# Signals are estimated on met2 and the clock on met3, the layers the channels
# route on.
set_wire_rc -signal -layer met2
set_wire_rc -clock -layer met3
estimate_parasitics -placement
report_worst_slack -max
report_tns

# Repair slew, capacitance and long wires
# Wires past 800 um get buffers, because a weak gate on a channel-long net
# otherwise sets the worst paths.
repair_design -max_wire_length 800
estimate_parasitics -placement
report_worst_slack -max
report_tns

# Repeat the capture gates' scan enable
# On the a83b2b5 layout the scan enable of the clock gate at the corridor's
# east end ran 760 um on met3 from its long-wire buffer and broke the antenna
# side-area rule (7212 against 5582 with 11 diodes), where the corridor had
# no room for more diodes. A buffer every scan_enable_reach (um) from the
# gate back to its driver halves that wire, and the capture group takes the
# buffers into the corridor.
set scan_enable_reach 380
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set repeaters 0
foreach gate {u_capture/u_stage1_gate/u_cell u_capture/u_stage2_gate/u_cell} {
  set load [[$block findInst $gate] findITerm SCE]
  while {1} {
    set net [$load getNet]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      lassign [$driver getAvgXY] found driver_x driver_y
    } else {
      set port_box [[lindex [$net getBTerms] 0] getBBox]
      set driver_x [$port_box xCenter]
      set driver_y [$port_box yCenter]
    }
    lassign [$load getAvgXY] found load_x load_y
    set distance [expr {(abs($driver_x - $load_x) + abs($driver_y - $load_y)) / double($dbu)}]
    if {$distance <= $scan_enable_reach} {
      break
    }
    set share [expr {$scan_enable_reach / $distance}]
    set x [expr {($load_x + $share * ($driver_x - $load_x)) / double($dbu)}]
    set y [expr {($load_y + $share * ($driver_y - $load_y)) / double($dbu)}]
    set name scan_enable_repeater_[incr repeaters]
    set load_pin [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -load_pins $load_pin -location [list $x $y] \
      -buffer_name $name
    set repeater [[[$load getNet] getFirstOutput] getInst]
    puts [format "scan enable of %s: %.0f um from its driver, repeater %s at %.1f %.1f" \
      $gate $distance [$repeater getName] $x $y]
    set load [$repeater findITerm A]
  }
}
puts "scan enable repeaters: $repeaters"

# Repair setup on the worst fifth of the violating endpoints
repair_timing -setup -setup_margin 0.0 -max_passes 6 -repair_tns 20

# Keep capture buffers in the corridor
join_capture_group

# Legalize
# Long-wire buffers can land over a macro, farther from a free row than the
# default search reaches, so the search is widened.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement -max_displacement {2000 400}
check_placement
global_connect

# Report the functional mode at the slow corner
estimate_parasitics -placement
set_case_analysis 0 [get_ports {test_mode scan_en}]
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 3
report_design_area

save_stage repair
