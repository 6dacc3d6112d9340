# Constraint check

source flow/tcl/setup.tcl
read_timing_libraries
set database $::env(MER_CHECK_DB)
set mode $::env(MER_MODE)
puts "check_constraints: $mode mode on $database"
read_db $database

# Refuse empty queries
# A query that matches nothing stops the check instead of leaving a
# constraint without effect.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command strict_$command
  proc $command {args} [format {
    set options [lrange $args 0 end-1]
    foreach pattern [lindex $args end] {
      if {[llength [strict_%1$s {*}$options $pattern]] == 0} {
        error "%1$s $pattern matches nothing"
      }
    }
    return [strict_%1$s {*}$args]
  } $command]
}

read_sdc [expr {[info exists ::env(MER_SDC)] ? $::env(MER_SDC) : "flow/sdc/mer.sdc"}]

# Check endpoints and clocks
# An endpoint reached only from core_rst_n or sample_rst_n is bounded by
# their set_max_delay, which OpenSTA does not count as a constraint on a
# port without an input delay, so it is accepted here.
set report $flow_build/check_setup_$mode.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops > $report
set text [read [open $report]]
puts $text
set bounded {core_rst_n sample_rst_n}
set open_endpoints 0
set other_findings 0
set listed 0
set total 0
set section ""
foreach line [split $text "\n"] {

  # Follow the warning that heads each list
  if {![string match "  *" $line]} {
    if {[regexp {There (?:are|is) (\d+) (.*)} $line -> count what]} {
      set section $what
      if {[string match "unconstrained endpoint*" $what]} {
        set total $count
      } elseif {$count > 0} {
        puts "found $count $what"
        incr other_findings
      }
    }
    continue
  }
  set name [string trim $line]
  if {![string match "unconstrained endpoint*" $section]} {
    continue
  }
  incr listed

  # Count an output port as open
  # OpenSTA lists an unconstrained output port by its port name.
  if {[llength [strict_get_pins -quiet $name]] != 1} {
    if {[llength [strict_get_ports -quiet $name]] == 1} {
      puts "open port $name"
      incr open_endpoints
      continue
    }
    puts "check_constraints: cannot read the listed endpoint '$name'"
    exit 1
  }

  # Accept a pin reached only from a bounded reset port
  set starts [get_fanin -to [strict_get_pins $name] -startpoints_only -flat]
  set others [lmap start $starts {expr {[get_full_name $start] in $bounded ? [continue] : $start}}]
  if {[llength $others] > 0 || [llength $starts] == 0} {
    puts "open pin $name"
    incr open_endpoints
  } else {
    puts "accepted $name, reached only from a bounded reset port"
  }
}

# Compare the listed endpoints with the count in the warning
if {$total != $listed} {
  puts "check_constraints: OpenSTA counts $total unconstrained endpoints, $listed are listed"
  exit 1
}
if {$other_findings > 0 || $open_endpoints > 0} {
  puts "check_constraints: $mode mode has $open_endpoints unconstrained endpoints and $other_findings other findings"
  exit 1
}
puts "check_constraints: $mode mode clean ($total listed endpoints accepted)"
