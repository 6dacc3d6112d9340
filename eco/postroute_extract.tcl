# ECO extraction of the first pass

# Extract in a session of its own, once for each corner
# Extraction changes the wires in the session's database (the router then
# stopped on non-orthogonal wires, DRT-1010), so this database is not
# written. ECO_EXTRACT_CORNER names the corner, which extract_corner.tcl
# extracts with the kit's rules that sign-off reads at that corner.
source eco/setup.tcl
source flow/tcl/extract_corner.tcl
read_db $eco_build/antenna/antenna.odb
file mkdir $eco_build/postroute
extract_corner $::env(ECO_EXTRACT_CORNER) $eco_build/postroute/antenna.$::env(ECO_EXTRACT_CORNER).spef
