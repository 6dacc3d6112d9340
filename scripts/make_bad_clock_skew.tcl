# Late flop for the clock skew check

source flow/tcl/setup.tcl
read_timing_libraries
read_db $::env(MER_SKEW_DB)
set ::clock_tree_built 1
read_sdc flow/sdc/mer.sdc

# Delay one core_clk flop by four delay cells
# Each cell adds most of a nanosecond at ss, far beyond any skew target.
set pin [lindex [all_registers -clock core_clk -clock_pins -edge_triggered] 0]
lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
for {set stage 0} {$stage < 4} {incr stage} {
  insert_buffer -buffer_cell sky130_fd_sc_hd__clkdlybuf4s50_1 -load_pins $pin \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name late_flop_delay
}
puts "delayed the clock of [get_full_name $pin] by four sky130_fd_sc_hd__clkdlybuf4s50_1"

# Write the database and the name of the late pin
file mkdir [file dirname $::env(MER_BAD_DB)]
write_db $::env(MER_BAD_DB)
set file [open $::env(MER_BAD_DB).pin w]
puts $file [get_full_name $pin]
close $file
