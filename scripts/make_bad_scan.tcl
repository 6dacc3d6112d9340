# Bad scan chain for the shift simulation

read_db $::env(MER_SCAN_DB)
set block [ord::get_db_block]

# Find the last flop of chain 4
set net [[$block findBTerm "scan_out\[4\]"] getNet]
set flop NULL
while {$flop eq "NULL"} {
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL"} {
    error "scan_out\[4\] has no flop behind it"
  }
  if {[$driver findITerm SCD] ne "NULL"} {
    set flop $driver
  } else {
    set net [[$driver findITerm A] getNet]
  }
}

# Cut its scan enable
# The SCD connection stays, so the chain still traces to its full length.
set enable [$flop findITerm SCE]
$enable disconnect
$enable connect [odb::dbNet_create $block bad_scan_enable]
puts "cut SCE of [$flop getName] from scan_en"

file mkdir [file dirname $::env(MER_BAD_DB)]
write_db $::env(MER_BAD_DB)
