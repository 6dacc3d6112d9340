# Shared stage setup

set flow_build build/flow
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
}

# Save a stage database
proc save_stage {stage} {
  global flow_build
  file mkdir $flow_build/$stage
  write_db $flow_build/$stage/$stage.odb
  puts "stage $stage saved to $flow_build/$stage/$stage.odb"
}

# Keep capture buffers in the corridor
# Buffers that repair puts on the capture bus join no group, so each buffer
# connected to a member of the capture group is added to it before
# legalization, and the bus stays inside the corridor.
proc join_capture_group {} {
  set block [ord::get_db_block]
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
}
