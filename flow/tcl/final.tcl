# Finishing

source flow/tcl/setup.tcl
set ::clock_tree_built 1
open_stage postroute3
set_propagated_clock [all_clocks]
set final $flow_build/final
file mkdir $final

# Fill the rows
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement

# Write the layout
# The database and the DEF are written before extraction, which drops the
# router's patches.
write_db $final/mer.odb
write_def $final/mer.def
write_verilog $final/mer.v
write_verilog -include_pwr_gnd $final/mer_power.v
write_sdc $final/mer.sdc
write_abstract_lef $final/mer.lef

# Extract parasitics
# The ORFS rules for sky130hd hold one nominal model, so both corners read
# the same SPEF.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $final/mer.spef

# Report the functional mode
read_spef -corner slow $final/mer.spef
read_spef -corner fast $final/mer.spef
set_case_analysis 0 [get_ports {test_mode scan_en}]
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end > $final/setup_end.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end > $final/hold_end.rpt
report_check_types -max_slew -max_capacitance -violators > $final/electrical.rpt
report_clock_skew
report_design_area
