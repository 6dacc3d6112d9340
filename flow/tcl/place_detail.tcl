# Repair and detailed placement

source flow/tcl/setup.tcl
open_stage stitch
set block [ord::get_db_block]

# Buffer ports
# Name the buffer, because the resizer otherwise picks a delay cell.
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_2

# Repair slew, capacitance and fanout
repair_design

# Keep capture buffers in the corridor
# Buffers that repair puts on the capture bus join no group, so each buffer
# connected to a member of the capture group is added to it before
# legalization, and the bus stays inside the corridor.
set capture_group [$block findGroup capture_bus]
set added 1
while {$added > 0} {
  set added 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || ![string match "*__buf_*" [[$inst getMaster] getName]]} {
      continue
    }
    set joined 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} {
        continue
      }
      foreach neighbour [$net getITerms] {
        set group [[$neighbour getInst] getGroup]
        if {$group ne "NULL" && [$group getName] eq "capture_bus"} {
          set joined 1
        }
      }
    }
    if {$joined} {
      $capture_group addInst $inst
      incr added
    }
  }
  puts "capture group: $added buffers added"
}

# Legalize
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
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
