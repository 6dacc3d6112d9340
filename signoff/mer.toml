include = "signoff/mer.limits.toml"
name = "mer-$variant"
design = "design.json"
patience = 4

[vars]
variant = "base"

[files]
synth = "build/flow/synth/mer_synth.v"
odb = "build/flow/final/mer.odb"
gds = "build/flow/final/mer.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/mer.sdc"]
vars = { MER_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["flow/sdc/mer.sdc"]
vars = { MER_MODE = "shift" }

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"

# fabric_rst_n is the AHB bus reset, released on a fabric_clk edge, so it is
# timed as a bus input with the AHB-Lite budget
[[timing.port]]
name = "fabric_rst_n"
modes = ["func"]
input_ns = [0.0, 9.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# scan chain ends in the functional mode: ordinary flop inputs and outputs,
# given the budget of the fastest interface of their clocks
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 4.9]
output_ns = [0.0, 4.9]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20
