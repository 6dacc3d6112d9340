# Routing on a routed database
# Procedures for the postroute stage and the ECO, which route the nets that
# a repair changed on a database whose other nets keep their wires.
# flow/tcl/routed_repair.tcl holds the repair procedures and the detailed-route
# stage's antenna round. Its route_with_access_retry is superseded by
# route_retrying_access below, which reads the pin from the router's log
# (the error's own message holds only its code) and finds a cell by its
# escaped name; the old procedure is not called, and the file is kept as it
# is so that the detailed-route stage's inputs stay the same.

# Route, and route again where a pin finds no access point
# On a routed database, the router can stop with DRT-1231 (a pin without an
# access point) on a cell that the repair did not touch: the ECO's first
# route on 6fab9f0 stopped so on u_regs/stalls[16]/RESET_B after two
# minutes. The wires of every net on that pin's cell are destroyed and the
# route starts again, up to attempts times; a stop for any other reason, or
# the last attempt's, is an error.
proc route_retrying_access {block route_options attempts} {
  for {set attempt 1} {1} {incr attempt} {
    # The error's own message holds only its code, so the router's log is
    # kept as well, for the pin that it names.
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$route_options} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    if {![regexp {Pin (\S+) does not have access point} $log -> pin]} {
      error "detailed route stopped: $message"
    }
    if {$attempt >= $attempts} {
      error "detailed route stopped on attempt $attempt of $attempts: $message"
    }
    # The database keeps the escapes of a name (u_regs/stalls\[16\]...), as
    # the router's message does, so the name is looked up as written first.
    set cell [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set inst [$block findInst $cell]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $cell]]
    }
    if {$inst eq "NULL"} {
      error "detailed route stopped at pin $pin, whose cell $cell is not in the database: $message"
    }
    # The named pin's net loses its wires whatever its kind, the cell's other
    # nets only when they are signal nets, so that the clock tree keeps its
    # routes unless its own pin failed.
    set destroyed 0
    set pin_term [$inst findITerm [string range $pin [expr {[string last / $pin] + 1}] end]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        continue
      }
      if {[$net getSigType] eq "SIGNAL" || ($pin_term ne "NULL" && $iterm eq $pin_term)} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
      }
    }
    puts "detailed route attempt $attempt stopped at pin $pin without access point: $destroyed nets of $cell lose their wires"
  }
}

# Route globally as the guides stage did
# The incremental global route of a later session starts from no usage at
# all: on the ECO of 6fab9f0 it reported 3% of met1 in use, routed the
# changed nets through room that the detailed route had filled, and the
# router then stalled at 4,884 markers, 4,853 of them on those nets. The
# whole design is therefore routed globally first, at the guides stage's
# layer adjustments, so that the changed nets' guides count every other
# net's demand. Wires are kept; the detailed router reads the new guides.
# This alone did not end the stall (route_until_clean below).
proc route_globally_for_repair {} {
  set_routing_layers -signal met1-met4 -clock met3-met4
  set_global_routing_layer_adjustment met1 0.45
  set_global_routing_layer_adjustment met2 0.35
  set_global_routing_layer_adjustment met3 0.1
  set_global_routing_layer_adjustment met4 0.1
  global_route -allow_congestion -congestion_iterations 30 -resistance_aware -verbose
}

# Route until no marker is left
# On a routed database the router keeps the wires that it loads and works on
# the markers around them, and it stalled there: after the repair of
# 6fab9f0's route, its markers fell from 5,391 to 2,046 in five iterations
# and stayed, shorts on the rerouted nets against kept wires at a regular
# pitch along their paths. After each route, every net that a marker names
# loses its wires, both the rerouted net and the kept one, and the route
# runs again, up to rounds times. The marker report is the router's
# -output_drc file. With route_first 0, the first round reads the report of
# a route that has just ended instead of routing.
proc route_until_clean {block route_options rounds {route_first 1}} {
  set report [lindex $route_options [expr {[lsearch -exact $route_options -output_drc] + 1}]]
  for {set round 1} {1} {incr round} {
    if {$round > 1 || $route_first} {
      file delete $report
      route_retrying_access $block $route_options 12
    }
    if {![file exists $report]} {
      error "the router wrote no marker report to $report"
    }
    set file [open $report]
    set text [read $file]
    close $file
    set markers [regexp -all {violation type:} $text]
    puts "route round $round: $markers markers"
    if {$markers == 0} {
      return
    }
    if {$round >= $rounds} {
      puts "route round $round: $markers markers left after $rounds rounds"
      return
    }
    # A marker's signal nets lose their wires; its clock nets only where it
    # names no signal net, so that the clock tree keeps its routes where it
    # can. Supply nets keep theirs.
    set nets {}
    foreach {match sources} [regexp -all -inline {srcs: ([^\n]*)} $text] {
      set signal {}
      set clock {}
      # The names keep their escapes, so the line is split on spaces and not
      # read as a Tcl list.
      foreach source [split [string trim $sources] " "] {
        if {![string match net:* $source]} {
          continue
        }
        set name [string range $source 4 end]
        set net [$block findNet $name]
        if {$net eq "NULL"} {
          set net [$block findNet [string map {\\ {}} $name]]
        }
        if {$net eq "NULL"} {
          error "marker report names net $name, which is not in the database"
        }
        switch [$net getSigType] {
          SIGNAL { lappend signal $net }
          CLOCK { lappend clock $net }
        }
      }
      lappend nets {*}[expr {[llength $signal] > 0 ? $signal : $clock}]
    }
    set destroyed 0
    foreach net [lsort -unique $nets] {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
      }
    }
    puts "route round $round: $destroyed nets named by markers lose their wires"
  }
}
