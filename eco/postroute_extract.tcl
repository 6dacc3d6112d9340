# ECO extraction of the first pass

# Extract in a session of its own
# Extraction changes the wires in the session's database (the router then
# stopped on non-orthogonal wires, DRT-1010), so this database is not
# written. The ORFS rules for sky130hd hold one nominal model.
source eco/setup.tcl
read_db $eco_build/antenna/antenna.odb
file mkdir $eco_build/postroute
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco_build/postroute/antenna.spef
puts "parasitics written to $eco_build/postroute/antenna.spef"
