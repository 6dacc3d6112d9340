# Lane synthesis at the slow corner

yosys -import

set lanes [expr {[info exists ::env(LANES)] ? $::env(LANES) : 2}]
set out $::env(LANE_BUILD)/synth_lanes$lanes
set liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
file mkdir $out

# Declare the SRAM as a black box with the macro's ports
set stub [open $out/sram_blackbox.sv w]
puts $stub "(* blackbox *)"
puts $stub "module sky130_sram_2kbyte_1rw1r_32x512_8 ("
puts $stub "  input clk0, input csb0, input web0, input \[3:0\] wmask0, input \[8:0\] addr0,"
puts $stub "  input \[31:0\] din0, output \[31:0\] dout0,"
puts $stub "  input clk1, input csb1, input \[8:0\] addr1, output \[31:0\] dout1);"
puts $stub "endmodule"
close $stub

# Read the lane sources
puts "lane synth: reading sources, LANES=$lanes"
read_slang --top mer_lane -G LANES=$lanes $out/sram_blackbox.sv \
  rtl/mer_pkg.sv rtl/mer_lane_compress.sv rtl/mer_lane_mult.sv rtl/mer_slicer.sv rtl/mer_sram_state.sv \
  rtl/mer_recip_rom.sv rtl/mer_lane.sv
hierarchy -top mer_lane

# Map to sky130hd
puts "lane synth: generic synthesis"
synth -top mer_lane -flatten -run begin:fine

# Use parallel-prefix carries, because the default ripple chains are far too slow at this corner
techmap -map +/techmap.v -map +/choices/sklansky.v
synth -top mer_lane -run fine:
puts "lane synth: mapping to the slow corner library"
dfflibmap -liberty $liberty

# Map for delay with the classic mapper, because the default script rebuilds wide adders as ripple chains
set delay [expr {[info exists ::env(LANE_ABC_DELAY)] ? $::env(LANE_ABC_DELAY) : 4500}]
abc -liberty $liberty -script "+strash;dch,-f;map,-D,$delay;topo;upsize,-D,$delay;dnsize,-D,$delay;stime,-p"
opt_clean -purge
setundef -zero
hilomap -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO

# Report and write the netlist
tee -o $out/stat.txt stat -liberty $liberty
write_verilog -noattr $out/mer_lane.v
puts "lane synth: netlist in $out/mer_lane.v"
