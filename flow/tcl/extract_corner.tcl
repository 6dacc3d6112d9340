# Extract the routed wires of the open database for one corner
# The slow corner reads the kit's max rules (rules.openrcx.sky130A.max.calibre)
# and the fast corner its min rules, the rules that sign-off reads at ss and
# ff. The cut resistances come from the kit's nominal technology LEF
# (sky130_fd_sc_hd__nom.tlef), since the platform's technology LEF gives the
# cuts none. Extraction changes the wires in the session's database, so the
# caller writes no database after it.
proc extract_corner {corner spef} {
  set kit $::env(PDK_ROOT)/sky130A
  set rules [dict get {slow max fast min} $corner]
  set tlef [open $kit/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef]
  set text [read $tlef]
  close $tlef
  foreach layer {mcon via via2 via3 via4} {
    if {![regexp "LAYER $layer\\s.*?TYPE CUT ;.*?RESISTANCE (\[0-9.\]+) ;.*?END $layer" $text -> ohms]} {
      error "no cut resistance for $layer in sky130_fd_sc_hd__nom.tlef"
    }
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    puts "cut $layer: $ohms ohm"
  }
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file $kit/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
  write_spef $spef
  puts "parasitics of the $corner corner written to $spef"
}
