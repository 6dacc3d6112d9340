# Scan replace

source flow/tcl/setup.tcl

# Read design
read_physical_libraries
read_timing_libraries
read_verilog $flow_build/orfs/results/sky130hd/mer/base/1_2_yosys.v
link_design mer_top

# Replace flops
# Replacement comes before the floorplan, which is sized with the scan flops.
# Scan inputs and the enable stay open until stitching after global placement,
# because timing-driven placement repairs every net and the enable alone has
# one load on each flop.
scan_replace
set scan_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    incr scan_count
  }
}
puts "scan flops: $scan_count"

save_stage scan
