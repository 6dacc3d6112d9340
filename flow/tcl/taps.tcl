# Well taps

source flow/tcl/setup.tcl
open_stage pdn

# Insert taps
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 -tap_prefix tap_
global_connect

save_stage taps
