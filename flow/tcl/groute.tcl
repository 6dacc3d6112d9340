# Global route

source flow/tcl/setup.tcl
open_stage repair
file mkdir $flow_build/groute

# Route on met1 to met4
# Met5 carries only the power grid.
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1-met4 0.2
global_route -congestion_report_file $flow_build/groute/congestion.rpt -allow_congestion -verbose
save_stage groute

# Report timing
# The functional case analysis is restored, so the figures are those of the
# functional mode with wire parasitics from the global route. Setup is
# worst at the slow corner and hold at the fast one.
estimate_parasitics -global_routing
set_case_analysis 0 [get_ports {test_mode scan_en}]
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 \
  > $flow_build/groute/worst_paths.rpt
report_check_types -max_slew -max_capacitance -violators > $flow_build/groute/electrical.rpt
report_design_area
