# Clock skew and insertion delay

source flow/tcl/setup.tcl
set database $::env(MER_SKEW_DB)
set corner $::env(MER_SKEW_CORNER)
set spef [expr {[info exists ::env(MER_SKEW_SPEF)] ? $::env(MER_SKEW_SPEF) : ""}]
set plan doc/plan.rst
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc pass {message} {
  puts "ok   $message"
}

proc info_line {message} {
  puts "info $message"
}

# Read the targets from the specification
# Anything in the table that does not parse is an error, never a missing
# target.
proc read_targets {plan} {
  set file [open $plan]
  set lines [split [read $file] "\n"]
  close $file
  set start [lsearch -exact $lines ".. list-table:: Clock skew targets"]
  if {$start < 0} {
    error "$plan has no table 'Clock skew targets'"
  }
  set rows {}
  set row {}
  foreach line [lrange $lines [expr {$start + 1}] end] {
    if {[regexp {^   \* - (.*)$} $line -> cell]} {
      if {$row ne {}} {
        lappend rows $row
      }
      set row [list [string trim $cell]]
    } elseif {[regexp {^     - (.*)$} $line -> cell] && $row ne {}} {
      lappend row [string trim $cell]
    } elseif {[string trim $line] ne "" && ![regexp {^   :} $line]} {
      break
    }
  }
  if {$row ne {}} {
    lappend rows $row
  }
  set header [lindex $rows 0]
  set column [lsearch -exact $header "Skew target (ns)"]
  if {[lindex $header 0] ne "Clock" || $column < 0} {
    error "$plan: the skew table has no column 'Skew target (ns)'"
  }
  set targets {}
  foreach row [lrange $rows 1 end] {
    if {[llength $row] != [llength $header]} {
      error "$plan: skew table row '[join $row {, }]' has [llength $row] cells, [llength $header] expected"
    }
    if {![regexp {^``([a-z_]+)``$} [lindex $row 0] -> clock]} {
      error "$plan: skew table row names no clock: [lindex $row 0]"
    }
    set value [lindex $row $column]
    if {![string is double -strict $value] || $value <= 0} {
      error "$plan: skew target of $clock is not a positive number: $value"
    }
    dict set targets $clock $value
  }
  if {[dict size $targets] == 0} {
    error "$plan: the skew table has no clock"
  }
  return $targets
}

puts "clock_skew: targets from $plan"
set targets [read_targets $plan]
dict for {clock target} $targets {
  puts [format "clock_skew: %s skew at most %.3f ns" $clock $target]
}

# Read the corner's Liberty and the database
set cell_lib $cell_libs/sky130_fd_sc_hd__$corner.lib
puts "clock_skew: reading [file tail $cell_lib] and $database"
read_liberty $cell_lib
foreach master $sram_masters {
  read_liberty $flow_build/views/$master.lib
}
read_db $database

# Read the functional constraints after the tree
set ::clock_tree_built 1
set ::MER_MODE func
read_sdc flow/sdc/mer.sdc
set_propagated_clock [all_clocks]

# Annotate wires
if {$spef ne ""} {
  puts "clock_skew: parasitics extracted, from $spef"
  read_spef $spef

  # Check that every driver with a load is annotated
  # The report also lists drivers that nothing loads (dummy clock loads,
  # unused outputs and ports), which need no parasitics.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [split [sta::redirect_string_end] "\n"]
  if {![regexp {^Found (\d+) unannotated drivers} [lindex $annotation 0] -> listed]} {
    error "no annotation count in the report for $spef: [lindex $annotation 0]"
  }
  set unannotated 0
  set first ""
  foreach line [lrange $annotation 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
    } elseif {[get_ports -quiet $name] ne ""} {
      set net [get_nets -quiet $name]
    } else {
      error "unannotated driver $name not found in the design"
    }
    if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      incr unannotated
      if {$first eq ""} {
        set first $name
      }
    }
  }
  if {$unannotated > 0} {
    fail "$unannotated loaded drivers not annotated by $spef, first $first"
  } else {
    pass "$spef annotates every loaded driver ([expr {$listed}] unloaded ones listed)"
  }
} else {
  puts "clock_skew: parasitics estimated from placement, no extracted SPEF given"
  source $platform_dir/setRC.tcl
  set_wire_rc -signal -layer met2
  set_wire_rc -clock -layer met3
  estimate_parasitics -placement
}

# Check that every clock has a target
foreach clock [all_clocks] {
  if {![dict exists $targets [get_name $clock]]} {
    fail "[get_name $clock] has no skew target in $plan"
  }
}

# Measure every clock
# Arrivals are the late rising arrivals at the register and SRAM clock pins,
# with the SDC's derates, so the spread is the tree's own.
dict for {clock target} $targets {
  if {[get_clocks -quiet $clock] eq ""} {
    fail "$clock is not a clock of the constraints"
    continue
  }
  set sinks [all_registers -clock $clock -clock_pins -edge_triggered]
  if {[llength $sinks] == 0} {
    fail "$clock clocks no register"
    continue
  }
  set count 0
  set total 0.0
  set unread {}
  foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      lappend unread [get_full_name $pin]
      continue
    }
    if {$count == 0 || $arrival < $earliest} {
      set earliest $arrival
      set earliest_pin [get_full_name $pin]
    }
    if {$count == 0 || $arrival > $latest} {
      set latest $arrival
      set latest_pin [get_full_name $pin]
    }
    set total [expr {$total + $arrival}]
    incr count
  }
  if {[llength $unread] > 0} {
    fail "$clock: no arrival at [llength $unread] clock pins, first [lindex $unread 0]"
    continue
  }
  set skew [expr {$latest - $earliest}]
  info_line [format "%s at %s: %d clock pins, insertion delay %.3f to %.3f ns, mean %.3f" \
    $clock $corner $count $earliest $latest [expr {$total / $count}]]
  info_line "$clock earliest $earliest_pin"
  info_line "$clock latest $latest_pin"
  set message [format "%s skew %.3f ns at %s (at most %.3f)" $clock $skew $corner $target]
  if {$skew > $target} {
    fail $message
  } else {
    pass $message
  }
}

puts "clock_skew: $failures failures"
if {$failures > 0} {
  exit 1
}
