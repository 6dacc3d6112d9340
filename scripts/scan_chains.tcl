# Scan chain trace

set database $::env(MER_SCAN_DB)
set out $::env(MER_SCAN_OUT)
puts "scan_chains: reading $database"
read_db $database
set block [ord::get_db_block]
file mkdir $out

# Write the netlist
# Taps, fillers and decaps have no signal pin and no cell model, so they are
# removed from the database in memory before the netlist is written.
set removed 0
foreach inst [$block getInsts] {
  set signals [lmap mterm [[$inst getMaster] getMTerms] {
    expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : $mterm}
  }]
  if {[llength $signals] == 0} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "scan_chains: $removed cells without signal pins left out"
write_verilog $out/mer_top.v
puts "scan_chains: netlist written to $out/mer_top.v"

# Find the driver of a net
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Trace each chain from its output back to its input
# Buffers and delay cells are passed, and inverters are passed with the
# polarity noted, so that a chain that repair has rebuffered still traces.
set failures 0
set total 0
set lengths [open $out/chains.txt w]
for {set index 0} {$index < 10} {incr index} {
  set net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set length 0
  set buffers 0
  set inverted 0
  set problem ""
  while {$problem eq ""} {
    if {$net eq "NULL"} {
      set problem "an unconnected net"
      break
    }
    set ports [lmap bterm [$net getBTerms] {
      expr {[$bterm getIoType] eq "INPUT" ? [$bterm getName] : [continue]}
    }]
    if {[llength $ports] > 0} {
      if {[join $ports] ne "scan_in\[$index\]"} {
        set problem "the input port [join $ports]"
      }
      break
    }
    set pin [driver $net]
    if {$pin eq "NULL"} {
      set problem "the undriven net [$net getName]"
      break
    }
    set inst [$pin getInst]
    set master [[$inst getMaster] getName]
    if {[$inst findITerm SCD] ne "NULL"} {
      if {[[$pin getMTerm] getName] eq "Q_N"} {
        set inverted [expr {!$inverted}]
      }
      incr length
      set net [[$inst findITerm SCD] getNet]
    } elseif {[regexp {__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)} $master]} {
      incr buffers
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {__(inv|clkinv)} $master]} {
      incr buffers
      set inverted [expr {!$inverted}]
      set net [[$inst findITerm A] getNet]
    } else {
      set problem "[$inst getName] ($master)"
    }
  }
  if {$problem ne ""} {
    puts "FAIL chain $index: trace stops after $length flops at $problem"
    incr failures
    continue
  }
  puts "chain $index: $length flops and $buffers buffers from scan_in\[$index\] to scan_out\[$index\][expr {$inverted ? ", inverted" : ""}]"
  puts $lengths "$length $inverted"
  incr total $length
}
close $lengths

# Compare with the scan flop count
set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    incr scan_flops
  }
}
if {$total != $scan_flops} {
  puts "FAIL chains hold $total of $scan_flops scan flops"
  incr failures
} else {
  puts "chains hold all $scan_flops scan flops"
}

puts "scan_chains: $failures failures"
if {$failures > 0} {
  exit 1
}
