# Hand-off corners

# Liberty corner and the kit's extraction rules of each corner
set handoff_corners {
  ss {liberty sky130_fd_sc_hd__ss_100C_1v60 rules max}
  tt {liberty sky130_fd_sc_hd__tt_025C_1v80 rules nom}
  ff {liberty sky130_fd_sc_hd__ff_n40C_1v95 rules min}
}
set handoff_rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane

proc corner_liberty {corner} {
  global handoff_corners
  return [dict get $handoff_corners $corner liberty]
}

proc corner_rules {corner} {
  global handoff_corners handoff_rules_dir
  return $handoff_rules_dir/rules.openrcx.sky130A.[dict get $handoff_corners $corner rules].calibre
}
