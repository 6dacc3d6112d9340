# Grant and profile unit test

GRANT_BUILD   := build/grant
GRANT_THREADS ?= 3
GRANT_SRAM    := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_8x1024_8.v
GRANT_SOURCES := tests/grant/grant.vlt rtl/mer_pkg.sv rtl/mer_ingress.sv rtl/mer_sram_profile.sv \
                 rtl/mer_grant_profile.sv rtl/mer_grant_slice.sv $(GRANT_SRAM) tests/grant/grant_tb.sv

.PHONY: grant-test

# build and run the bench for two lanes and for one
grant-test:
	@mkdir -p $(GRANT_BUILD)
	@for lanes in 2 1; do \
	  echo "grant-test: building LANES=$$lanes"; \
	  verilator --binary --timing -j $(GRANT_THREADS) --build-jobs $(GRANT_THREADS) \
	    -Wno-fatal -Wno-lint -Wno-style --top-module grant_tb \
	    -GLANES=$$lanes -Mdir $(GRANT_BUILD)/lanes$$lanes -o grant_tb $(GRANT_SOURCES) \
	    > $(GRANT_BUILD)/build$$lanes.log 2>&1 || { cat $(GRANT_BUILD)/build$$lanes.log; exit 1; }; \
	  echo "grant-test: running LANES=$$lanes"; \
	  $(GRANT_BUILD)/lanes$$lanes/grant_tb > $(GRANT_BUILD)/run$$lanes.log 2>&1; \
	  grep -v -e ' Reading ' -e ' Writing ' $(GRANT_BUILD)/run$$lanes.log; \
	  grep -q '^GRANT TEST PASS' $(GRANT_BUILD)/run$$lanes.log || exit 1; \
	  ! grep -q -e '^ERROR' -e 'WARNING' -e 'FAIL' $(GRANT_BUILD)/run$$lanes.log || exit 1; \
	done

# Synthesize the unit and time it at the slow corner without wires
.PHONY: grant-synth
grant-synth:
	@mkdir -p $(GRANT_BUILD)
	@echo "grant-synth: synthesizing LANES=2"
	GRANT_BUILD=$(GRANT_BUILD) LANES=2 yosys -q -l $(GRANT_BUILD)/synth.log -c tests/grant/grant_synth.tcl
	@for repair in plain gain; do \
	  echo "grant-synth: timing with $$repair fanout buffering"; \
	  GRANT_BUILD=$(GRANT_BUILD) LANES=2 GRANT_REPAIR=$$repair openroad -no_init -exit tests/grant/grant_timing.tcl \
	    > $(GRANT_BUILD)/timing_$$repair.log 2>&1 || { tail -20 $(GRANT_BUILD)/timing_$$repair.log; exit 1; }; \
	 done
	@grep -E " cells$$|Chip area" $(GRANT_BUILD)/synth_lanes2/stat.txt
	@echo "grant-synth: plain buffering, for comparison with lane-synth"
	python3 tests/grant/path_report.py $(GRANT_BUILD)/synth_lanes2/plain --no-limit
	@echo "grant-synth: gain buffering, checked against the limit"
	python3 tests/grant/path_report.py $(GRANT_BUILD)/synth_lanes2/gain
