# ECO stage setup

source flow/tcl/setup.tcl
set ::clock_tree_built 1
set eco_build [expr {[info exists ::env(ECO_BUILD_DIR)] ? $::env(ECO_BUILD_DIR) : "build/eco"}]
set eco_sdc eco/mer_eco.sdc
set fill_masters {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}

# Open a database with the ECO's constraints
# Test controls stay free, as in the base flow, so that repair sees the scan
# paths as well as the functional ones.
proc open_eco_stage {database} {
  global eco_sdc platform_dir
  read_timing_libraries
  read_db $database
  read_sdc $eco_sdc
  unset_case_analysis [get_ports {test_mode scan_en}]
  source $platform_dir/setRC.tcl
  set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe_p_* */sky130_fd_sc_hd__probec_p_* */sky130_fd_sc_hd__lpflow_*}]
  set_propagated_clock [all_clocks]
  set_routing_layers -signal met1-met4 -clock met3-met4
  puts "opened $database"
}

# Save an ECO stage database
proc save_eco_stage {stage} {
  global eco_build
  file mkdir $eco_build/$stage
  write_db $eco_build/$stage/$stage.odb
  puts "stage $stage saved to $eco_build/$stage/$stage.odb"
}

# Tell a standard cell that the ECO budget counts
# Fill, decap and taps are left out, as in the sign-off figure placed_cells.
proc counted_cell {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 0
  }
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    return 0
  }
  return [expr {![string match *__decap_* [$master getName]]}]
}

# Record each counted cell's master and place
proc cell_places {block} {
  set places [dict create]
  foreach inst [$block getInsts] {
    if {[counted_cell $inst]} {
      dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  return $places
}

# Count cells added, removed, resized and moved since a record
proc report_cell_changes {label before after} {
  set added 0
  set removed 0
  set resized 0
  set moved 0
  dict for {name place} $after {
    if {![dict exists $before $name]} {
      incr added
      continue
    }
    set old [dict get $before $name]
    if {[lindex $old 0] ne [lindex $place 0]} {
      incr resized
    }
    if {[lrange $old 1 end] ne [lrange $place 1 end]} {
      incr moved
    }
  }
  dict for {name place} $before {
    if {![dict exists $after $name]} {
      incr removed
    }
  }
  set base [dict size $before]
  set touched [expr {$added + $resized + $moved}]
  puts [format "%s: %d cells added, %d resized, %d moved, %d removed; %d touched of %d, %.2f%% (at most 3%%)" \
    $label $added $resized $moved $removed $touched $base [expr {100.0 * $touched / $base}]]
}

# Report timing and transitions at both corners
proc report_eco_timing {label} {
  puts "timing $label"
  foreach scene {slow fast} {
    report_checks -path_delay max -scenes $scene -format end -group_path_count 1
    report_checks -path_delay min -scenes $scene -format end -group_path_count 1
  }
  report_tns
  report_tns -min
  # Count no fanout violations: the count crashes this OpenROAD (CheckFanouts),
  # and the SDC sets no fanout limit.
  puts "$label: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
}
