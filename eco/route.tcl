# ECO detailed route

source eco/setup.tcl
source flow/tcl/routed_route.tcl
read_db $eco_build/repair/repair.odb
set_routing_layers -signal met1-met4 -clock met3-met4
file mkdir $eco_build/route

# Route the changed nets
# The router starts from the base wires and the new guides, and its repair
# iterations also work on the markers that the base route left, so they are
# bounded. The result depends on the thread count, which make pins.
set route_iterations $::env(ECO_ROUTE_ITERATIONS)
route_until_clean [ord::get_db_block] [list -droute_end_iter $route_iterations -drc_report_iter_step 1 -verbose 1 \
  -output_drc $eco_build/route/drc.rpt -output_maze $eco_build/route/maze.log] $::env(ECO_ROUTE_ROUNDS)

save_eco_stage route
