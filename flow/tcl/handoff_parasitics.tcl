# Hand-off parasitics of one corner

source flow/tcl/handoff_corners.tcl
set database $::env(HANDOFF_DB)
set folder $::env(HANDOFF_OUT)
set name $::env(HANDOFF_NAME)
set corner $::env(HANDOFF_CORNER)
read_db $database

# Extract with the kit's rules of the corner
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file [corner_rules $corner]
write_spef $folder/${name}_$corner.spef
puts "parasitics of $corner written to $folder/${name}_$corner.spef"
