# Scan stitching

source flow/tcl/setup.tcl
open_stage global
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Trace a clock pin to its port
# Clock gates and buffers are passed through their clock or only input.
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 20} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set inputs [lmap candidate [$inst getITerms] {
        expr {[$candidate isInputSignal] ? $candidate : [continue]}
      }]
      if {[llength $inputs] != 1} {
        break
      }
      set next [lindex $inputs 0]
    }
    set net [$next getNet]
  }
  return ""
}

# Collect scan flops by clock
set chain_clocks {core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk sample_clk fabric_clk}
set flops [dict create core_clk {} sample_clk {} fabric_clk {}]
set flop_clock [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set clock [clock_port [$inst findITerm CLK]]
  if {![dict exists $flops $clock]} {
    error "scan flop [$inst getName] is clocked from '$clock'"
  }
  dict lappend flops $clock $inst
  dict set flop_clock [$inst getName] $clock
}
dict for {clock members} $flops {
  puts "scan flops on $clock: [llength $members]"
}

# Pair flops that feed only one flop
# A flop whose output drives nothing but the D pin of one flop on the same
# clock (a synchronizer's first stage, for one) is followed by that flop in
# the chain, so no chain ends on it and it never drives a third register.
# Only neighbours within 100 um are paired. The capture bus's two stages
# stand 2.7 mm apart, and pairing them sent the chain back across the
# corridor after each pair, 128 wires that overflowed the route there.
set next_flop [dict create]
set has_previous [dict create]
foreach inst [dict keys $flop_clock] {
  set flop [$block findInst $inst]
  set net [[$flop findITerm Q] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set loads [lmap candidate [$net getITerms] {
    expr {[$candidate isInputSignal] ? $candidate : [continue]}
  }]
  if {[llength $loads] != 1} {
    continue
  }
  set load [lindex $loads 0]
  set follower [[$load getInst] getName]
  if {[[$load getMTerm] getName] ne "D" || ![dict exists $flop_clock $follower]} {
    continue
  }
  if {[dict get $flop_clock $follower] ne [dict get $flop_clock $inst]} {
    continue
  }
  lassign [$flop getLocation] x y
  lassign [[$load getInst] getLocation] follower_x follower_y
  if {abs($x - $follower_x) + abs($y - $follower_y) > 100 * $dbu} {
    continue
  }
  dict set next_flop $inst $follower
  dict set has_previous $follower 1
}
puts "paired flops: [dict size $next_flop]"

# Order segments along a serpentine
# Bands of 100 um are walked west to east and east to west in turn.
proc serpentine_key {inst} {
  global dbu
  lassign [$inst getLocation] x y
  set band [expr {int($y / (100.0 * $dbu))}]
  set along [expr {$band % 2 ? -$x : $x}]
  return [list $band $along]
}

proc ordered_segments {members} {
  global next_flop has_previous
  set keyed {}
  foreach flop $members {
    set name [$flop getName]
    if {[dict exists $has_previous $name]} {
      continue
    }
    set segment [list $name]
    while {[dict exists $next_flop [lindex $segment end]]} {
      lappend segment [dict get $next_flop [lindex $segment end]]
    }
    lappend keyed [list {*}[serpentine_key $flop] $segment]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap entry $keyed {lindex $entry 2}]
}

# Split core flops into eight chains
set chains {}
set core_segments [ordered_segments [dict get $flops core_clk]]
set core_total [llength [dict get $flops core_clk]]
set chain {}
set filled 0
foreach segment $core_segments {
  lappend chain {*}$segment
  incr filled [llength $segment]
  if {[llength $chains] < 7 && $filled >= $core_total * ([llength $chains] + 1) / 8.0} {
    lappend chains $chain
    set chain {}
  }
}
lappend chains $chain
lappend chains [concat {*}[ordered_segments [dict get $flops sample_clk]]]
lappend chains [concat {*}[ordered_segments [dict get $flops fabric_clk]]]

# Remove the tie-off of a scan output
# The RTL ties scan_out low through a buffer, which is removed with any tie
# cell that drives nothing else.
proc release_port {bterm} {
  global block
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return
  }
  $bterm disconnect
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads [lmap candidate [$net getITerms] {
      expr {[$candidate isInputSignal] ? $candidate : [continue]}
    }]
    if {[llength $loads] > 0} {
      break
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    odb::dbNet_destroy $net
    set net NULL
    if {$driver ne "NULL"} {
      set upstream NULL
      foreach candidate [$driver getITerms] {
        if {[$candidate isInputSignal]} {
          set upstream [$candidate getNet]
        }
      }
      odb::dbInst_destroy $driver
      set net $upstream
    }
  }
}

# Return the net on a flop output, creating one if the output is unused
proc output_net {inst} {
  global block
  set pin [$inst findITerm Q]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_[$inst getName]"]
    $pin connect $net
  }
  return $net
}

# Connect scan enable
set enable_port [$block findBTerm scan_en]
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_port connect $enable_net
}
foreach name [dict keys $flop_clock] {
  [[$block findInst $name] findITerm SCE] connect $enable_net
}
puts "scan enable: [dict size $flop_clock] flops on [$enable_net getName]"

# Stitch chains
for {set index 0} {$index < 10} {incr index} {
  set members [lindex $chains $index]
  if {[llength $members] == 0} {
    error "chain $index has no flops"
  }
  set input_port [$block findBTerm "scan_in\[$index\]"]
  set input_net [$input_port getNet]
  if {$input_net eq "NULL"} {
    set input_net [odb::dbNet_create $block "scan_in_$index"]
    $input_port connect $input_net
  }
  set previous $input_net
  foreach name $members {
    set inst [$block findInst $name]
    [$inst findITerm SCD] connect $previous
    set previous [output_net $inst]
  }
  set output_port [$block findBTerm "scan_out\[$index\]"]
  release_port $output_port
  $output_port connect $previous
  puts [format "chain %d on %s: %d flops, %s to %s" $index [lindex $chain_clocks $index] \
    [llength $members] [lindex $members 0] [lindex $members end]]
}

save_stage stitch
