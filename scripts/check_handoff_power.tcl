# Hand-off netlist with supplies

set folder $::env(CHECK_DIR)
set name $::env(CHECK_NAME)
set views $::env(CHECK_SRAM_VIEWS)
set platform $::env(FLOW_HOME)/platforms/sky130hd
set failures 0

proc verdict {ok text} {
  if {$ok} {
    puts "pass  $text"
  } else {
    puts "FAIL  $text"
    incr ::failures
  }
}

# Read the facts of the database
set facts [open $folder/check_facts.txt]
set signals 0
while {[gets $facts line] >= 0} {
  switch [lindex $line 0] {
    port {incr signals}
    supply {dict set supply [lindex $line 1] [lindex $line 2]}
    default {dict set fact [lindex $line 0] [lrange $line 1 end]}
  }
}
close $facts

# Read the netlist on the LEF views
# Fill and tap cells have no Liberty, so this netlist is linked to LEF.
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach master {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8} {
  read_lef $views/$master.lef
}
puts "reading $folder/${name}_power.v"
read_verilog $folder/${name}_power.v
link_design mer_top
set block [ord::get_db_block]

# Compare with the database
set ports [llength [$block getBTerms]]
set expected [expr {$signals + [dict size $supply]}]
verdict [expr {$ports == $expected}] "netlist with supplies has $ports ports, the database $expected"
set instances [llength [$block getInsts]]
verdict [expr {$instances == [dict get $fact instances]}] \
  "netlist with supplies has $instances instances, the database [dict get $fact instances]"
dict for {net count} $supply {
  set found [$block findNet $net]
  set pins [expr {$found eq "NULL" ? 0 : [$found getITermCount]}]
  verdict [expr {[$block findBTerm $net] ne "NULL" && $pins == $count}] \
    "supply $net is a port and reaches $pins cell pins, the database $count"
}

puts "netlist with supplies checks ended with $failures failures"
exit [expr {$failures > 0}]
