include = ["signoff/mer.limits.toml", "signoff/mer.sources.toml", "signoff/mer.$variant.toml"]
name = "mer-$variant"
design = "design.json"
patience = 4

[vars]
variant = "base"

[files]
synth = "build/flow/synth/mer_synth.v"

# SRAM abstracts
# The flow's run-time copies of the LEF give every input pin an antenna gate
# area, which the kit's LEF lacks, so that the router protects those nets.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef = "build/flow/views/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"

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

# SRAM address and mask pins
# Their Liberty gives a 40 ps transition limit that no cell of the library
# meets. The flow uses a run-time copy of each view without it, and these pins
# are held to the SDC's limit.
[[timing.macro_pin]]
name = ["*/u_ram/addr0", "*/u_ram/addr1", "*/u_ram/wmask0"]
reason = "the SRAM Liberty's 40 ps limit on address and mask pins is below any cell's output transition"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and the ten chains are inserted by the layout flow, after synthesis"

# Registers that synthesis recoded or renamed
# The fsm pass takes the leading-one length for a state machine. It keeps the
# binary register under an internal name and gives s2_length to a one-hot copy,
# of which only the zero and full-length bits stay.
[[retimed]]
registers = ["gen_lane[*].u_lane.s2_length"]
reason = "Yosys extracts the length as a state machine, which leaves the binary flops unnamed and gives s2_length to two bits of a one-hot copy"

# opt_mem_widen packs the eight 16-bit angle stages of this instance into two
# 64-bit words, so the flop named z[1][19] holds stage 5, bit 3.
[[retimed]]
registers = ["u_report.u_gd_vector.z"]
reason = "Yosys widens the angle pipeline memory fourfold before mapping it, so its flops take the wide words' indices and reuse names of other stages"

# The sign-off of eeed202 found the same widening in the phase tracker's
# angle pipeline (the final netlist names flops u_phase.u_vector.z[0][27] to
# z[1][40], where the RTL's stages hold 16 bits each) and in each lane's
# record pipeline (stage_sub[0] takes 24 flops more than its word, and
# stage_class[2] is an index that the RTL's [8:LAST] array lacks). The
# registers decoded from stage_sub[5] then compared unequal (s6_axis_i and
# the rest), with inputs that had no partner.
[[retimed]]
registers = ["u_phase.u_vector.z"]
reason = "Yosys widens the phase tracker's angle pipeline memory before mapping it, as in u_report.u_gd_vector.z, so its flops take the wide words' indices"

[[retimed]]
registers = ["gen_lane[*].u_lane.stage_sub", "gen_lane[*].u_lane.stage_upd", "gen_lane[*].u_lane.stage_class"]
reason = "Yosys maps each lane's unpacked record pipeline arrays as memories and widens them before mapping, so their flops take the wide words' indices"

# Registers merged or removed by synthesis (eeed202 sign-off: no flop of
# these names in the final netlist, or fewer bits than the RTL).
[[retimed]]
registers = ["gen_lane[*].u_lane.s6_axis_i", "gen_lane[*].u_lane.s6_axis_q", "gen_lane[*].u_lane.s6_bias_high_i", "gen_lane[*].u_lane.s6_bias_high_q"]
reason = "both axes and their bias magnitudes are decoded from the same stage_sub[5] fields, and Yosys merges their equal bits into one flop each (11 and 15 bits in the RTL, 6 and 10 flops under these names in the netlist)"

[[retimed]]
registers = ["gen_lane[*].u_lane.s2_square"]
reason = "bits 0 to 8 of the sum of squares are never read (it is read from bit 9 up), and synthesis removes their flops"

[[retimed]]
registers = ["u_grant.hist_addr", "u_grant.p1_index", "u_grant.p1_offset", "gp_info", "gp_address", "grant_written", "u_phase.phase_step_held"]
reason = "registers that load the same value as another register (hist_addr's newest entry and p1_offset[10:1] both take cand_addr, and the grant unit's outputs repeat its pipeline registers), which Yosys merges into one flop"

# Register slave handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.hs_req", "u_regs.hs_ack"]
reason = "request and acknowledge of the four-phase handshake between fabric_clk and core_clk"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.hs_addr", "u_ahb.hs_wdata", "u_ahb.hs_write"]
reason = "held by the fabric side from the request until the acknowledge falls, and read by the core side only after its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.hs_rdata"]
reason = "held by the core side while the acknowledge is high, and taken by the fabric side only after its synchronized acknowledge"

# Asynchronous resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
to = ["u_core_reset_sync.sync_meta", "u_core_reset_sync.sync_out", "u_ahb.u_core_reset_sync.sync_meta"]
reason = "asynchronous core reset into its own reset synchronizer and into the fabric side's two-flop copy; the shift mode holds it inactive by case analysis"

[[crossing]]
scheme = "reset"
from = ["sample_rst_n"]
modes = ["func"]
to = ["u_sample_reset_sync.sync_meta", "u_sample_reset_sync.sync_out"]
reason = "asynchronous sample reset into its reset synchronizer; the shift mode holds it inactive by case analysis"

# Unread inputs
[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "AHB-Lite signals that a slave without bursts or protection levels ignores: only htrans[1] tells a transfer from IDLE or BUSY"

[[allow]]
what = "unread_input"
names = ["sc_tuser[13]"]
reason = "burst start flag, which the interface gives no effect"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]"]
reason = "write data bits reserved in every register, which the register slave no longer carries across the handshake"

[[allow]]
what = "unread_input"
names = ["gnt_data[30]", "gnt_data[31]"]
reason = "reserved bits of the grant descriptor, ignored as the interface specifies"
