# ECO constraint check

set database $::env(MER_CHECK_DB)
set sdc $::env(MER_CHECK_SDC)
set mode $::env(MER_MODE)
set hold_uncertainty 0.06
set max_transition 1.0
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc pass {message} {
  puts "ok   $message"
}

# Read the constraints in one mode
# They are written out again as the timer holds them, so that every later
# command of the file has taken effect.
puts "check_sdc: reading $database and $sdc in $mode"
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
read_liberty $cell_libs/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach master {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8} {
  read_liberty build/flow/views/$master.lib
}
read_db $database
set ::clock_tree_built 1
read_sdc $sdc
set written [file join $::env(TMPDIR) check_sdc_[pid].sdc]
write_sdc -no_timestamp $written
set file [open $written]
set text [read $file]
close $file
file delete $written

# Hold uncertainty of every clock
set clocks {}
foreach clock [all_clocks] {
  lappend clocks [get_name $clock]
}
if {[llength $clocks] != 3} {
  fail "$mode: [llength $clocks] clocks, 3 expected"
}
foreach clock $clocks {
  set values {}
  foreach line [split $text "\n"] {
    if {[regexp {^set_clock_uncertainty -hold ([0-9.]+) (.*)$} $line match value target]
        && [string map {"\[get_clocks " "" "\]" "" "\{" "" "\}" ""} $target] eq $clock} {
      lappend values $value
    }
  }
  if {[llength $values] != 1} {
    fail "$mode: $clock has [llength $values] hold uncertainties written, 1 expected"
  } elseif {abs($values - $hold_uncertainty) > 1e-6} {
    fail "$mode: $clock hold uncertainty $values ns, $hold_uncertainty expected"
  } else {
    pass "$mode: $clock hold uncertainty $values ns"
  }
}

# Design transition limit
set values [regexp -all -inline {set_max_transition ([0-9.e+-]+) \[current_design\]} $text]
if {[llength $values] != 2} {
  fail "$mode: [expr {[llength $values] / 2}] design transition limits written, 1 expected"
} elseif {abs([lindex $values 1] - $max_transition) > 1e-6} {
  fail "$mode: design transition limit [lindex $values 1] ns, $max_transition expected"
} else {
  pass "$mode: design transition limit [lindex $values 1] ns"
}

if {$failures > 0} {
  puts "check_sdc: $failures failures in $mode"
  exit 1
}
puts "check_sdc: $mode passes"
