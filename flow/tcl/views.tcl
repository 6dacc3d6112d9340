# Timing model of one corner

source flow/tcl/setup.tcl
source flow/tcl/handoff_corners.tcl
set database $::env(HANDOFF_DB)
set folder $::env(HANDOFF_OUT)
set name $::env(HANDOFF_NAME)
set corner $::env(HANDOFF_CORNER)

# Read one corner only
# With several corners in one session the fast model takes the slow
# clock-to-output delays, which hides hold misses at a level above.
read_liberty $cell_libs/[corner_liberty $corner].lib
foreach master $sram_masters {
  read_liberty $flow_build/views/$master.lib
}
read_db $database
read_spef $folder/${name}_$corner.spef

# Read the functional constraints without driving cells
# A driving cell's own delay would be counted into every input arc, and the
# chip adds its real driver again.
read_sdc $folder/${name}_model.sdc

# Write the model
set block [ord::get_db_block]
write_timing_model -library_name ${name}_$corner -cell_name [$block getName] $folder/${name}_$corner.model.lib

# Turn the supply pins into power pins
# The model writes VDD and VSS as signal inputs without timing, and gives the
# cell area of the netlist. The level above expects power pins with their
# voltage and the outline's area.
set die [$block getDieArea]
set area [expr {double([$die dx]) * [$die dy] / [$block getDbUnitsPerMicron] ** 2}]
set source [open $folder/${name}_$corner.model.lib]
set text [read $source]
close $source
foreach {net type} {VDD primary_power VSS primary_ground} {
  set pin "pin(\"$net\") \{\n      direction : input;\n      capacitance : 0.0000;\n    \}"
  set power "pg_pin(\"$net\") \{\n      pg_type : $type;\n      voltage_name : \"$net\";\n    \}"
  if {[string first $pin $text] < 0} {
    error "no supply pin $net in the written model"
  }
  set text [string map [list $pin $power] $text]
}
if {![regsub {\n(\s*)(nom_voltage\s*:\s*([0-9.]+);)} $text "\n\\1\\2\n\\1voltage_map (VDD, \\3);\n\\1voltage_map (VSS, 0.0);" text]} {
  error "no nominal voltage in the written model"
}
if {![regsub {area : [0-9.]+ } $text [format "area : %.3f ;" $area] text]} {
  error "no cell area in the written model"
}
set target [open $folder/${name}_$corner.lib w]
puts -nonewline $target $text
close $target
file delete $folder/${name}_$corner.model.lib
puts "timing model of $corner written to $folder/${name}_$corner.lib"
