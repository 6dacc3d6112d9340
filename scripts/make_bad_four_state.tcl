# Bad reset for the four-state simulation

read_db $::env(MER_FOUR_STATE_DB)
set block [ord::get_db_block]

# Drive ahb_hresp from a flop without reset
# The flop holds its own output, so it never leaves the unknown state.
set net [[$block findBTerm ahb_hresp] getNet]
foreach iterm [$net getITerms] {
  if {[$iterm isOutputSignal]} {
    puts "ahb_hresp no longer driven by [[$iterm getInst] getName]"
    $iterm disconnect
  }
}
set flop [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__dfxtp_1] bad_hresp_flop]
[$flop findITerm CLK] connect [[$block findBTerm fabric_clk] getNet]
[$flop findITerm D] connect $net
[$flop findITerm Q] connect $net
puts "ahb_hresp now driven by [$flop getName], which has no reset"

file mkdir [file dirname $::env(MER_BAD_DB)]
write_db $::env(MER_BAD_DB)
