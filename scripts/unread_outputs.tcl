# Unread output probe

yosys -import

set netlist $::env(MER_UNREAD_NETLIST)
set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
set sram_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib

# read the cells as black boxes, then the netlist
puts "unread-outputs: reading $netlist"
read_liberty -lib $cell_lib
foreach ram {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8} {
  read_liberty -lib $sram_lib/${ram}_TT_1p8V_25C.lib
}
read_verilog $netlist
hierarchy -check -top mer_top

# Flatten across the kept hierarchy. Hierarchical synthesis keeps every
# output of a submodule, so logic that feeds only an output that the parent
# leaves unread shows only once the boundaries are gone.
setattr -mod -unset keep_hierarchy *
flatten
set before [split [string trim [tee -q -s result.string select -list mer_top/c:*]] "\n"]
set flops [split [string trim [tee -q -s result.string select -list \
  mer_top/t:sky130_fd_sc_hd__*df* mer_top/t:\$_*DFF* mer_top/t:\$_DLATCH*]] "\n"]
if {[llength $before] < 1000} {
  error "unread-outputs: FAIL, only [llength $before] cells in $netlist"
}
puts "unread-outputs: [llength $before] cells after flattening, [llength $flops] of them registers"

# remove every cell that reaches no read output
opt_clean
set after [split [string trim [tee -q -s result.string select -list mer_top/c:*]] "\n"]
foreach cell $after {
  set kept($cell) 1
}
foreach cell $flops {
  set flop($cell) 1
}

# group the removed cells by instance and register
set removed 0
set removed_flops 0
foreach cell $before {
  if {[info exists kept($cell)]} {
    continue
  }
  incr removed
  set name [string map {\\ ""} [string range $cell [string length "mer_top/"] end]]
  set dot [string last "." $name]
  set instance [expr {$dot < 0 ? "mer_top" : [string range $name 0 [expr {$dot - 1}]]}]
  set local [string range $name [expr {$dot + 1}] end]
  incr cells_of($instance)
  if {[info exists flop($cell)]} {
    incr removed_flops
    incr flops_of($instance)
    regsub {(\[[0-9]+\])*\$_.*$} $local "" register
    dict incr registers_of($instance) $register
  }
}

if {$removed == 0} {
  puts "unread-outputs: PASS, every cell reaches a read output"
  exit 0
}

foreach instance [lsort [array names cells_of]] {
  set count [expr {[info exists flops_of($instance)] ? $flops_of($instance) : 0}]
  puts [format "unread-outputs: %-40s %5d cells, %4d registers" $instance $cells_of($instance) $count]
  if {[info exists registers_of($instance)]} {
    dict for {register bits} $registers_of($instance) {
      puts [format "unread-outputs:     %-36s %4d bits" $register $bits]
    }
  }
}
error "unread-outputs: FAIL, $removed cells ($removed_flops registers) drive only unread outputs"
