# Global route of a placed database

source flow/tcl/setup.tcl
read_timing_libraries
read_db $::env(MER_PLACED_DB)
read_sdc flow/sdc/mer.sdc
source $platform_dir/setRC.tcl
set out $::env(MER_ROUTE_OUT)
file mkdir $out

# Derate as the global-route stage does
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1

# Route and keep the guides
global_route -congestion_report_file $out/congestion.rpt -allow_congestion \
  -congestion_iterations 10 -resistance_aware -verbose
write_guides $out/route.guide
