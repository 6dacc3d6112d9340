# ECO finishing

source eco/setup.tcl
read_db $eco_build/postroute/postroute.odb
set block [ord::get_db_block]
set final $eco_build/final
file mkdir $final

# Fill the rows
filler_placement $fill_masters
global_connect
check_placement

# Count the cells touched since the base
set base_cells [dict create]
set record [open $eco_build/repair/base_cells.txt]
while {[gets $record line] >= 0} {
  dict set base_cells [lindex $line 0] [lrange $line 1 end]
}
close $record
report_cell_changes "ECO with antenna diodes" $base_cells [cell_places $block]

# Write the layout
# The database and the DEF are written before any extraction, which drops
# the router's patches.
write_db $final/mer_eco.odb
write_def $final/mer_eco.def
write_verilog $final/mer_eco.v
puts "ECO database written to $final/mer_eco.odb"
