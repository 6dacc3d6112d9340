# Lane unit test and lane synthesis

LANE_SOURCES := rtl/mer_pkg.sv rtl/mer_lane_compress.sv rtl/mer_lane_mult.sv rtl/mer_slicer.sv \
                rtl/mer_sram_state.sv rtl/mer_recip_rom.sv rtl/mer_lane.sv rtl/mer_lane_record.sv
LANE_SRAM_MODEL := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
LANE_VECTORS := tests/cases/lane/vectors.txt
LANE_BUILD := build/lane
LANE_THREADS ?= 4

# Build the testbench for one lane width
$(LANE_BUILD)/lanes%/lane_tb: $(LANE_SOURCES) tests/lane/lane_tb.sv
	@echo "lane: building testbench with LANES=$*"
	@mkdir -p $(LANE_BUILD)
	verilator --binary --timing --timescale 1ns/1ps -j $(LANE_THREADS) --build-jobs $(LANE_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-UNOPTFLAT -GLANES=$* --top-module lane_tb --Mdir $(LANE_BUILD)/lanes$* -o lane_tb \
	  $(LANE_SOURCES) $(LANE_SRAM_MODEL) tests/lane/lane_tb.sv > $(LANE_BUILD)/lanes$*.build.log 2>&1 \
	  || { tail -30 $(LANE_BUILD)/lanes$*.build.log; exit 1; }

# Run both widths and require the pass line of each
.PHONY: lane-test
lane-test: $(LANE_BUILD)/lanes2/lane_tb $(LANE_BUILD)/lanes1/lane_tb
	@test -s $(LANE_VECTORS) || { echo "lane: FAIL missing $(LANE_VECTORS)"; exit 1; }
	@echo "lane: LANES=2 on all vectors"
	$(LANE_BUILD)/lanes2/lane_tb +vectors=$(LANE_VECTORS) | grep -v -e " Reading " -e " Writing " \
	  | tee $(LANE_BUILD)/lanes2.log | grep "^lane_tb"
	@grep -qx "LANE PASS" $(LANE_BUILD)/lanes2.log && ! grep -q FAIL $(LANE_BUILD)/lanes2.log
	@echo "lane: LANES=1 smoke test"
	$(LANE_BUILD)/lanes1/lane_tb +vectors=$(LANE_VECTORS) +limit=600 | grep -v -e " Reading " -e " Writing " \
	  | tee $(LANE_BUILD)/lanes1.log | grep "^lane_tb"
	@grep -qx "LANE PASS" $(LANE_BUILD)/lanes1.log && ! grep -q FAIL $(LANE_BUILD)/lanes1.log
	@echo "lane: PASS"

# Synthesize one lane and time it at the slow corner without wires
.PHONY: lane-synth
lane-synth:
	@mkdir -p $(LANE_BUILD)
	@echo "lane: synthesizing LANES=2"
	LANE_BUILD=$(LANE_BUILD) LANES=2 yosys -q -l $(LANE_BUILD)/synth.log -c tests/lane/lane_synth.tcl
	@echo "lane: timing with buffered fanout"
	LANE_BUILD=$(LANE_BUILD) LANES=2 openroad -no_init -exit tests/lane/lane_timing.tcl > $(LANE_BUILD)/timing.log 2>&1 \
	  || { tail -20 $(LANE_BUILD)/timing.log; exit 1; }
	@grep -E " cells$$|Chip area" $(LANE_BUILD)/synth_lanes2/stat.txt
	@cat $(LANE_BUILD)/synth_lanes2/timing_summary.txt
	python3 tests/lane/stage_report.py $(LANE_BUILD)/synth_lanes2/timing_endpoints.txt $(LANE_BUILD)/synth_lanes2/mer_lane.v
