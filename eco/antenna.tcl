# ECO antenna repair

source eco/setup.tcl
source flow/tcl/routed_route.tcl
read_db $eco_build/route/route.odb
set_routing_layers -signal met1-met4 -clock met3-met4
set block [ord::get_db_block]
file mkdir $eco_build/antenna
set rounds $::env(ECO_ANTENNA_ROUNDS)
set route_iterations $::env(ECO_ANTENNA_ITERATIONS)

# Repair and route again, round by round (flow/tcl/routed_route.tcl)
repair_antennas_in_rounds $block $eco_build/antenna $rounds $route_iterations $::env(ECO_ROUTE_ROUNDS)
global_connect

save_eco_stage antenna
