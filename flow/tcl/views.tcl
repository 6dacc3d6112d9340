# Timing view of one corner

source flow/tcl/setup.tcl
set corner $::env(FLOW_VIEW_CORNER)
set final $flow_build/final

# Read one corner only
# With both corners in one session the fast view takes the slow
# clock-to-output, which hides hold misses at a level above.
set libraries {slow sky130_fd_sc_hd__ss_100C_1v60 fast sky130_fd_sc_hd__ff_n40C_1v95}
read_liberty $cell_libs/[dict get $libraries $corner].lib
foreach master $sram_masters {
  read_liberty $flow_build/views/$master.lib
}
read_db $final/mer.odb

# Read the functional constraints with the built tree
set ::clock_tree_built 1
read_sdc flow/sdc/mer.sdc
read_spef $final/mer.spef

# Write the view
write_timing_model -library_name mer_top_$corner -cell_name mer_top $final/mer_$corner.lib
puts "view $corner written to $final/mer_$corner.lib"
