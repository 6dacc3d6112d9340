# Grant unit synthesis at the slow corner

yosys -import

set lanes [expr {[info exists ::env(LANES)] ? $::env(LANES) : 2}]
set out $::env(GRANT_BUILD)/synth_lanes$lanes
set liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
file mkdir $out

# Declare the profile SRAM as a black box with the macro's ports
set stub [open $out/sram_blackbox.sv w]
puts $stub "(* blackbox *)"
puts $stub "module sky130_sram_1kbyte_1rw1r_8x1024_8 ("
puts $stub "  input clk0, input csb0, input web0, input \[0:0\] wmask0, input \[9:0\] addr0,"
puts $stub "  input \[7:0\] din0, output \[7:0\] dout0,"
puts $stub "  input clk1, input csb1, input \[9:0\] addr1, output \[7:0\] dout1);"
puts $stub "endmodule"
close $stub

# Read the unit sources
puts "grant synth: reading sources, LANES=$lanes"
read_slang --keep-hierarchy --top mer_grant_profile -G LANES=$lanes $out/sram_blackbox.sv \
  rtl/mer_pkg.sv rtl/mer_sram_profile.sv rtl/mer_grant_profile.sv rtl/mer_grant_slice.sv
hierarchy -top mer_grant_profile

# Keep the map slices apart until mapping is done, as the flow keeps every
# module, so that their copies of the decode registers are not merged.
setattr -mod -set keep_hierarchy 1 mer_grant_slice*

# Map to sky130hd
puts "grant synth: generic synthesis"
synth -top mer_grant_profile -flatten -run begin:fine

# Use parallel-prefix carries, as the full flow does for the lanes
techmap -map +/techmap.v -map +/choices/sklansky.v
synth -top mer_grant_profile -run fine:
puts "grant synth: mapping to the slow corner library"
dfflibmap -liberty $liberty

# Map for delay with the classic mapper
set delay [expr {[info exists ::env(GRANT_ABC_DELAY)] ? $::env(GRANT_ABC_DELAY) : 4500}]
abc -liberty $liberty -script "+strash;dch,-f;map,-D,$delay;topo;upsize,-D,$delay;dnsize,-D,$delay;stime,-p"
opt_clean -purge
setattr -mod -unset keep_hierarchy *
flatten
setundef -zero
hilomap -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO

# Report and write the netlist
tee -o $out/stat.txt stat -liberty $liberty
write_verilog -noattr $out/mer_grant_profile.v
puts "grant synth: netlist in $out/mer_grant_profile.v"
