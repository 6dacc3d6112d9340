# Hand-off abstract and pin order checks

set database $::env(CHECK_DB)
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

proc box_text {box} {
  return "[[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

puts "reading $database"
read_db $database
set block [ord::get_db_block]
set die [$block getDieArea]
set micron [$block getDbUnitsPerMicron]

# Collect the ports of the database
set signals {}
set supplies {}
foreach bterm [$block getBTerms] {
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes [box_text $box]
    }
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    dict set supplies [$bterm getName] [list [$bterm getSigType] [lsort $boxes]]
  } else {
    dict set signals [$bterm getName] [list [$bterm getIoType] [lsort $boxes]]
  }
}

# Count instances, nets and supply connections
set physical 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    set pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {SIGNAL CLOCK}} {
        incr pins
      }
    }
    if {$pins == 0} {
      incr physical
    }
  }
}
set signal_nets 0
set routed_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    incr signal_nets
    if {[$net getWire] ne "NULL"} {
      incr routed_nets
    }
  }
}
set instances [llength [$block getInsts]]

# Write the facts for the other checkers
set facts [open $folder/check_facts.txt w]
puts $facts "die [$die dx] [$die dy] $micron"
puts $facts "instances $instances"
puts $facts "timing_instances [expr {$instances - $physical}]"
puts $facts "routed_nets $routed_nets"
foreach supply [dict keys $supplies] {
  puts $facts "supply $supply [[$block findNet $supply] getITermCount]"
}
dict for {port setting} $signals {
  puts $facts "port $port [string tolower [lindex $setting 0]]"
}
close $facts
puts "info  [dict size $signals] signal and [dict size $supplies] supply ports, $instances instances ($physical fill and tap), $signal_nets signal nets ($routed_nets routed)"

# Read the abstract
puts "reading $folder/$name.lef"
read_lef $folder/$name.lef
set master [[ord::get_db] findMaster [$block getName]]
verdict [expr {$master ne "NULL"}] "abstract holds the macro [$block getName]"
if {$master eq "NULL"} {
  puts "layout checks ended with $failures failures"
  exit 1
}
verdict [expr {[$master getType] eq "BLOCK"}] "abstract class is [$master getType]"
verdict [expr {[$master getWidth] == [$die dx] && [$master getHeight] == [$die dy]}] \
  "abstract size [expr {[$master getWidth] / double($micron)}] x [expr {[$master getHeight] / double($micron)}] um equals the die"

# Compare the pins with the ports
set seen {}
set wrong {}
foreach mterm [$master getMTerms] {
  set pin [$mterm getName]
  set boxes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend boxes [box_text $box]
    }
  }
  dict set seen $pin 1
  if {[dict exists $signals $pin]} {
    lassign [dict get $signals $pin] direction expected
    if {[$mterm getIoType] ne $direction || [lsort $boxes] ne $expected} {
      lappend wrong $pin
    }
  } elseif {[dict exists $supplies $pin]} {
    lassign [dict get $supplies $pin] type expected
    set layers [lsort -unique [lmap box $boxes {lindex $box 0}]]
    verdict [expr {[$mterm getSigType] eq $type && $layers eq "met5" && [lsort $boxes] eq $expected}] \
      "supply pin $pin is $type with [llength $boxes] met5 shapes, as in the database ([llength $expected])"
  } else {
    lappend wrong $pin
  }
}
set missing {}
foreach pin [dict keys [dict merge $signals $supplies]] {
  if {![dict exists $seen $pin]} {
    lappend missing $pin
  }
}
verdict [expr {[llength $missing] == 0}] "abstract has every port of the database ([llength $missing] missing [lrange $missing 0 4])"
verdict [expr {[llength $wrong] == 0}] "abstract pins match the ports in direction, layer and shape ([llength $wrong] differ [lrange $wrong 0 4])"

# Check the obstructions
# The bloated obstruction may start 10 nm inside the outline, which no wire
# can use, so 50 nm is allowed at each edge.
set slack [expr {$micron / 20}]
set covered {}
set met5 0
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  if {$layer eq "met5"} {
    incr met5
  }
  if {[$box xMin] <= $slack && [$box yMin] <= $slack
      && [$box xMax] >= [$die dx] - $slack && [$box yMax] >= [$die dy] - $slack} {
    dict set covered $layer 1
  }
}
foreach layer {met1 met2 met3 met4} {
  verdict [dict exists $covered $layer] "obstruction covers the outline on $layer"
}
verdict [expr {$met5 == 0}] "no obstruction on met5 ($met5 shapes)"

# Check the pin order file
puts "reading $folder/${name}_pins.txt"
set file [open $folder/${name}_pins.txt]
set listed {}
set bad {}
set unparsed 0
set previous {}
while {[gets $file line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  if {[llength $line] != 4 || ![string is double [lindex $line 3]]} {
    incr unparsed
    continue
  }
  lassign $line pin side layer position
  if {[dict exists $listed $pin] || ![dict exists $signals $pin]} {
    lappend bad $pin
    continue
  }
  dict set listed $pin 1
  lassign [lindex [dict get $signals $pin] 1 0] actual x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2.0}]
  set y [expr {($y0 + $y1) / 2.0}]
  set distances [dict create west $x east [expr {[$die dx] - $x}] south $y north [expr {[$die dy] - $y}]]
  set nearest [lindex [lsort -stride 2 -index 1 -real $distances] 0]
  set along [expr {$nearest in {north south} ? $x : $y}]
  if {$side ne $nearest || $layer ne $actual || abs($position * $micron - $along) > 1} {
    lappend bad $pin
  }
  if {[llength $previous] && [lindex $previous 0] eq $side && [lindex $previous 1] > $position} {
    lappend bad $pin
  }
  set previous [list $side $position]
}
close $file
verdict [expr {$unparsed == 0}] "every pin order line parses ($unparsed do not)"
verdict [expr {[dict size $listed] == [dict size $signals]}] "pin order file lists [dict size $listed] of [dict size $signals] signal ports"
verdict [expr {[llength $bad] == 0}] "pin order lines match the database in edge, layer, position and order ([llength $bad] differ [lrange $bad 0 4])"

puts "layout checks ended with $failures failures"
exit [expr {$failures > 0}]
