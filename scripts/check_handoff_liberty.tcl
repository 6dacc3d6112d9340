# Hand-off timing model checks

set folder $::env(CHECK_DIR)
set name $::env(CHECK_NAME)
set failures 0

proc verdict {ok text} {
  if {$ok} {
    puts "pass  $text"
  } else {
    puts "FAIL  $text"
    incr ::failures
  }
}

# Read the ports of the database
set facts [open $folder/check_facts.txt]
set ports {}
while {[gets $facts line] >= 0} {
  if {[lindex $line 0] eq "port"} {
    dict set ports [lindex $line 1] [lindex $line 2]
  }
}
close $facts

# Compare each model's pins with the ports
foreach corner {ss tt ff} {
  puts "reading $folder/${name}_$corner.lib"
  read_liberty $folder/${name}_$corner.lib
  set cells [get_lib_cells -quiet ${name}_$corner/mer_top]
  verdict [expr {[llength $cells] == 1}] "model $corner holds mer_top in library ${name}_$corner"
  if {[llength $cells] != 1} {
    continue
  }
  set found 0
  set wrong {}
  foreach pin [get_lib_pins ${name}_$corner/mer_top/*] {
    if {[$pin is_bus]} {
      continue
    }
    incr found
    set pin_name [get_name $pin]
    if {![dict exists $ports $pin_name] || [dict get $ports $pin_name] ne [get_property $pin direction]} {
      lappend wrong $pin_name
    }
  }
  verdict [expr {$found == [dict size $ports] && [llength $wrong] == 0}] \
    "model $corner has $found signal pins, the database [dict size $ports] ([llength $wrong] differ [lrange $wrong 0 4])"
}

puts "timing model checks ended with $failures failures"
exit [expr {$failures > 0}]
