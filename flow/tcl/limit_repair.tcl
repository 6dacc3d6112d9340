# Repair of nets over a limit

# Repair the nets that still break a limit
# repair_design judges a net by its Steiner estimate, which is shorter than
# the routed wire, so a net over a limit on its extracted wires can pass. Each
# net that holds a pin over a limit is repaired alone, with the given margins
# on that estimate, up to rounds times. A net that a macro drives is left to
# the buffers beside the macro's outputs, because the resizer does not buffer
# a macro's output.
proc repair_limit_nets {report rounds slew_margin cap_margin} {
  array set no_keys {}
  set max_length [rsz::check_max_wire_length [rsz::parse_max_wire_length no_keys] false]
  for {set round 1} {$round <= $rounds} {incr round} {
    report_check_types -max_slew -max_capacitance -violators > $report
    set file [open $report]
    set text [read $file]
    close $file
    set nets {}
    set macro_nets {}
    foreach line [split $text "\n"] {
      if {![string match "*(VIOLATED)" $line]} {
        continue
      }
      if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)$} $line -> pin]} {
        error "unparsed line of the limit report: $line"
      }
      set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
      if {$net eq ""} {
        error "no net on the pin $pin of the limit report"
      }
      set name [get_full_name $net]
      set macro_driven 0
      foreach iterm [[sta::sta_to_db_net $net] getITerms] {
        if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
          set macro_driven 1
        }
      }
      if {$macro_driven} {
        dict set macro_nets $name 1
      } else {
        dict set nets $name $net
      }
    }
    puts "limit round $round: [dict size $nets] nets with a pin over a limit, [dict size $macro_nets] more driven by a macro"
    if {[dict size $nets] == 0} {
      break
    }
    dict for {name net} $nets {
      rsz::repair_net_cmd $net $max_length $slew_margin $cap_margin
    }
  }
}
