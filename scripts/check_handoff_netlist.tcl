# Hand-off netlist, constraints and parasitics of one corner

set folder $::env(CHECK_DIR)
set name $::env(CHECK_NAME)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set views $::env(CHECK_SRAM_VIEWS)
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set corners {ss sky130_fd_sc_hd__ss_100C_1v60 tt sky130_fd_sc_hd__tt_025C_1v80 ff sky130_fd_sc_hd__ff_n40C_1v95}
set failures 0

proc verdict {ok text} {
  if {$ok} {
    puts "pass  $text"
  } else {
    puts "FAIL  $text"
    incr ::failures
  }
}

# Return what a command reports
# An error still stops the checker, so that an unread view fails.
proc captured {command} {
  sta::redirect_string_begin
  set status [catch {uplevel #0 $command} result]
  set text [sta::redirect_string_end]
  if {$status} {
    puts $text
    error $result
  }
  return $text
}

# Read the facts of the database
set facts [open $folder/check_facts.txt]
set ports {}
while {[gets $facts line] >= 0} {
  if {[lindex $line 0] eq "port"} {
    dict set ports [lindex $line 1] [lindex $line 2]
  } else {
    dict set fact [lindex $line 0] [lrange $line 1 end]
  }
}
close $facts

# Read the netlist at the corner
read_liberty $cell_libs/[dict get $corners $corner].lib
foreach master {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8} {
  read_liberty $views/$master.lib
}
puts "reading $folder/$name.v"
read_verilog $folder/$name.v
verdict [link_design mer_top] "netlist links against the cell and SRAM Liberty"

# Compare ports and instances with the database
set wrong {}
set found 0
foreach port [get_ports *] {
  set port_name [get_full_name $port]
  incr found
  if {![dict exists $ports $port_name] || [dict get $ports $port_name] ne [get_property $port direction]} {
    lappend wrong $port_name
  }
}
verdict [expr {$found == [dict size $ports] && [llength $wrong] == 0}] \
  "netlist has $found ports, the database [dict size $ports] signal ports ([llength $wrong] differ [lrange $wrong 0 4])"
set instances [llength [get_cells *]]
verdict [expr {$instances == [dict get $fact timing_instances]}] \
  "netlist has $instances instances, the database [dict get $fact timing_instances] without fill and taps"

# Read the constraints of the mode
puts "reading $folder/${name}_$mode.sdc"
set sdc_text [captured {read_sdc $folder/${name}_$mode.sdc}]
set warnings [regexp -all -inline -line {^(?:Warning|Error).*$} $sdc_text]
verdict [expr {[llength $warnings] == 0}] "$mode constraints read without a warning ([llength $warnings] [lindex $warnings 0])"
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
verdict [expr {$clocks eq {core_clk fabric_clk sample_clk}}] "$mode constraints define the clocks $clocks"
foreach clock [all_clocks] {
  puts "info  $mode [get_name $clock] period [get_property $clock period] ns"
}

# Read the parasitics of the corner
puts "reading $folder/${name}_$corner.spef"
set spef_text [captured {read_spef $folder/${name}_$corner.spef}]
set warnings [regexp -all -inline -line {^(?:Warning|Error).*$} $spef_text]
verdict [expr {[llength $warnings] == 0}] "$corner parasitics read without a warning ([llength $warnings] [lindex $warnings 0])"

# Count the unannotated drivers that reach a load
# The report also names unconnected outputs (Q_N, tie cells, the clock
# tree's dummy loads) and unread input ports, which have no wire.
set report_text [captured {report_parasitic_annotation -report_unannotated}]
if {![regexp {Found (\d+) unannotated drivers} $report_text -> listed]} {
  verdict 0 "parasitic annotation report read"
} else {
  set loaded {}
  set unknown {}
  foreach line [lrange [split $report_text "\n"] 1 end] {
    set driver [string trim $line]
    if {$driver eq "" || [string match "Found*" $driver]} {
      continue
    }
    if {[string first / $driver] < 0} {
      set found [get_ports -quiet $driver]
      set net [get_nets -quiet $driver]
    } else {
      set found [get_pins -quiet $driver]
      set net [get_nets -quiet -of_objects $found]
    }
    if {[llength $found] != 1} {
      lappend unknown $driver
      continue
    }
    if {[llength $net] == 0 || $net eq "NULL"} {
      continue
    }
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
      [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {[llength $loads] > 0} {
      lappend loaded $driver
    }
  }
  verdict [expr {[llength $loaded] == 0 && [llength $unknown] == 0}] \
    "$corner parasitics annotate every driver with a load ([llength $loaded] do not [lrange $loaded 0 4],\
    [llength $unknown] listed drivers not found, $listed listed in all)"
}
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts "info  $mode worst slack at $corner: setup [format %.3f $setup] ns, hold [format %.3f $hold] ns"

puts "netlist checks of $mode at $corner ended with $failures failures"
exit [expr {$failures > 0}]
