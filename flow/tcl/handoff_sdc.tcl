# Hand-off constraints of one mode

source flow/tcl/setup.tcl
source flow/tcl/handoff_corners.tcl
set database $::env(HANDOFF_DB)
set folder $::env(HANDOFF_OUT)
set name $::env(HANDOFF_NAME)
set constraints $::env(HANDOFF_SDC)
set mode $::env(MER_MODE)

# Read every corner with its parasitics
# The port delays count from the mean clock arrival, which the constraints
# measure on the extracted layout at every corner.
define_corners {*}[dict keys $handoff_corners]
dict for {corner setting} $handoff_corners {
  read_liberty -corner $corner $cell_libs/[corner_liberty $corner].lib
  foreach master $sram_masters {
    read_liberty -corner $corner $flow_build/views/$master.lib
  }
}
read_db $database
dict for {corner setting} $handoff_corners {
  read_spef -corner $corner $folder/${name}_$corner.spef
}

# Read the constraints with the built tree
set ::clock_tree_built 1
read_sdc $constraints

# Write the mode
write_sdc -no_timestamp $folder/${name}_$mode.sdc
puts "constraints of $mode written to $folder/${name}_$mode.sdc"
