# Hand-off abstract and netlists

set database $::env(HANDOFF_DB)
set folder $::env(HANDOFF_OUT)
set name $::env(HANDOFF_NAME)
read_db $database

# Write the abstract
# Every occupied layer becomes one obstruction over the outline. Met5 holds
# nothing but the supply straps, which are the block's supply pins, so its
# obstruction is taken out and the chip grid can land on the straps. The
# writer bounds each layer's obstruction by the shapes on it, which left a
# strip of 0.155 um free along the south edge of the 6fab9f0 layout, so each
# obstruction is written as the whole die box.
write_abstract_lef -bloat_occupied_layers $folder/$name.bloated.lef
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set die_rect [format "     RECT  %g %g %g %g ;" [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
set source [open $folder/$name.bloated.lef]
set target [open $folder/$name.lef w]
set section ""
set skip 0
while {[gets $source line] >= 0} {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set section obs
  } elseif {[regexp {^\s*END\s*$} $line] && $section eq "obs"} {
    set section ""
  }
  if {$section eq "obs" && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    set skip [expr {$layer eq "met5"}]
  }
  if {$section eq "obs" && !$skip && [regexp {^\s*RECT\s} $line]} {
    set line $die_rect
  }
  if {!$skip || $section ne "obs"} {
    puts $target $line
  }
}
close $source
close $target
file delete $folder/$name.bloated.lef
puts "abstract written to $folder/$name.lef"

# Find the physical-only masters
# Fill and tap cells have no Liberty view, so the netlist for timing leaves
# them out. A master with any signal pin stays.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
      continue
    }
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {SIGNAL CLOCK}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}

# Write the netlists
write_verilog -remove_cells $physical $folder/$name.v
puts "netlist without supplies written to $folder/$name.v"
write_verilog -include_pwr_gnd $folder/${name}_power.v
puts "netlist with supplies written to $folder/${name}_power.v"
