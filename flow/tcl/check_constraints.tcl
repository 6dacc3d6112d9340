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
foreach line [split $text "\n"] {
  set name [string trim $line]
  if {![string match "  *" $line] || [llength [strict_get_pins -quiet $name]] != 1} {
    continue
  }
  set starts [get_fanin -to [strict_get_pins $name] -startpoints_only -flat]
  set others [lmap start $starts {expr {[get_full_name $start] in $bounded ? [continue] : $start}}]
  if {[llength $others] > 0 || [llength $starts] == 0} {
    incr open_endpoints
  } else {
    puts "accepted $name, reached only from a bounded reset port"
  }
}
if {[regexp -nocase {no clock|combinational loop} $text] || $open_endpoints > 0} {
  puts "check_constraints: $mode mode has $open_endpoints unconstrained endpoints, or unclocked registers or loops"
  exit 1
}
puts "check_constraints: $mode mode clean"
