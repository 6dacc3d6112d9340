# Pin order of a layout

set database $::env(PIN_ORDER_DB)
set output $::env(PIN_ORDER_FILE)
read_db $database
set block [ord::get_db_block]
set die [$block getDieArea]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# Find the edge and position of every signal pin
# A pin belongs to the edge that its shape touches, and its position is the
# centre of the shape along that edge, from the south-west corner.
set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1 || [llength [[lindex $bpins 0] getBoxes]] != 1} {
    error "[$bterm getName] has [llength $bpins] pins, the pin order file takes one shape a pin"
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
  if {[$box yMax] == [$die yMax]} {
    lappend rows [list [$bterm getName] north $layer $x]
  } elseif {[$box yMin] == [$die yMin]} {
    lappend rows [list [$bterm getName] south $layer $x]
  } elseif {[$box xMin] == [$die xMin]} {
    lappend rows [list [$bterm getName] west $layer $y]
  } elseif {[$box xMax] == [$die xMax]} {
    lappend rows [list [$bterm getName] east $layer $y]
  } else {
    error "[$bterm getName] touches no edge of the die"
  }
}

# Write the pins by edge and position
# The second sort is stable, so each edge keeps its pins in position order.
set rank {north 0 east 1 south 2 west 3}
set ranked {}
foreach row $rows {
  lappend ranked [linsert $row end [dict get $rank [lindex $row 1]]]
}
set ordered [lsort -integer -index 4 [lsort -real -index 3 $ranked]]

set file [open $output w]
puts $file "# [$block getName] pin order, written by scripts/pin_order.tcl from [file tail $database]"
puts $file "# die [format %.3f [expr {[$die dx] / $micron}]] x [format %.3f [expr {[$die dy] / $micron}]] um, position in um from the south-west corner"
puts $file "# pin side layer position"
foreach row $ordered {
  lassign $row name side layer position
  puts $file [format "%s %s %s %.3f" $name $side $layer $position]
}
close $file
puts "[llength $ordered] pins written to $output"
