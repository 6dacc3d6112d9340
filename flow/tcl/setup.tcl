# Shared stage setup

# FLOW_BUILD_DIR lets a trial of a stage run beside the main build.
set flow_build [expr {[info exists ::env(FLOW_BUILD_DIR)] ? $::env(FLOW_BUILD_DIR) : "build/flow"}]
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_masters {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8}

# Read Liberty at both corners
proc read_timing_libraries {} {
  global flow_build cell_libs sram_masters
  define_corners slow fast
  read_liberty -corner slow $cell_libs/sky130_fd_sc_hd__ss_100C_1v60.lib
  read_liberty -corner fast $cell_libs/sky130_fd_sc_hd__ff_n40C_1v95.lib
  foreach master $sram_masters {
    read_liberty -corner slow $flow_build/views/$master.lib
    read_liberty -corner fast $flow_build/views/$master.lib
  }
}

# Read LEF views
proc read_physical_libraries {} {
  global flow_build platform_dir sram_masters
  read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
  read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
  foreach master $sram_masters {
    read_lef $flow_build/views/$master.lef
  }
}

# Open a stage database
# Test controls stay free in the flow so that placement and repair see the
# scan paths as well as the functional ones.
proc open_stage {stage} {
  global flow_build platform_dir
  read_timing_libraries
  read_db $flow_build/$stage/$stage.odb
  read_sdc flow/sdc/mer.sdc
  unset_case_analysis [get_ports {test_mode scan_en}]
  source $platform_dir/setRC.tcl

  # Keep repair off probe cells, which carry metal on every layer, and off
  # the low-power cells that need their own supplies.
  set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe_p_* */sky130_fd_sc_hd__probec_p_* */sky130_fd_sc_hd__lpflow_*}]
  set_dont_use [get_lib_cells $::delay_cells]
}

# Keep delay cells for hold repair
# Design and setup repair sized the netlist's buffers into delay cells, 49
# by the repair stage of a83b2b5 and 110 by its final database, and one
# clkdlybuf4s15_2 added 0.79 ns to the worst path of that layout's sign-off.
set delay_cells {*/sky130_fd_sc_hd__clkdlybuf4s* */sky130_fd_sc_hd__dlygate4sd* */sky130_fd_sc_hd__dlymetal6s*}

proc repair_hold {margin} {
  unset_dont_use [get_lib_cells $::delay_cells]
  repair_timing -hold -hold_margin $margin
  set_dont_use [get_lib_cells $::delay_cells]
}

# Save a stage database
proc save_stage {stage} {
  global flow_build
  file mkdir $flow_build/$stage
  write_db $flow_build/$stage/$stage.odb
  puts "stage $stage saved to $flow_build/$stage/$stage.odb"
}

# Keep capture buffers in the corridor
# Buffers that repair, hold repair and the clock tree put on the capture bus
# join no group, and the legalizer would push them out of the exclusive
# corridor. A buffer, delay or clock cell joins the group before
# legalization when every load it drives is a member, or a port, and it
# touches at least one member. A buffer that also drives logic outside stays
# out, because the group would otherwise crawl up shared trees (the scan
# enable's, 1,000 buffers) and hold them in the corridor. The clock tree's
# dummy loads, whose outputs are open, follow their driver.
#
# The corridor holds three groups (capture_west, capture_bus, capture_east).
# A buffer joins the group of its member neighbours when they share one, and
# the middle group otherwise.
proc join_capture_group {} {
  set block [ord::get_db_block]
  set added 1
  while {$added > 0} {
    set added 0
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {[$inst getGroup] ne "NULL"} {
        continue
      }
      if {![regexp {__(clkbuf|clkinv|clkinvlp|bufinv|buf|dlygate|dlymetal|clkdlybuf)} $master]} {
        continue
      }
      lassign [capture_loads $inst] kind groups
      if {$kind eq "all"} {
        set name [expr {[llength $groups] == 1 ? [lindex $groups 0] : "capture_bus"}]
        [$block findGroup $name] addInst $inst
        incr added
      }
    }
    puts "capture group: $added buffers added"
  }
}

# Tell whether all, some or none of a cell's neighbours are capture members
# Loads are counted on the output net only, and a load whose own outputs are
# open (a dummy load of the clock tree) does not count.
proc capture_loads {inst} {
  set members 0
  set others 0
  set groups {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    foreach neighbour [$net getITerms] {
      set cell [$neighbour getInst]
      if {$cell eq $inst} {
        continue
      }
      set group [$cell getGroup]
      if {$group ne "NULL" && [string match capture_* [$group getName]]} {
        incr members
        lappend groups [$group getName]
      } elseif {[$iterm isOutputSignal] && [drives_anything $cell]} {
        incr others
      }
    }
  }
  if {$members == 0} {
    return none
  }
  return [list [expr {$others == 0 ? "all" : "some"}] [lsort -unique $groups]]
}

proc drives_anything {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 1
    }
  }
  return 0
}
