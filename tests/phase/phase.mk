# Phase tracker and report unit tests

PHASE_BUILD   := build/phase
PHASE_VECTORS := $(PHASE_BUILD)/vectors
PHASE_THREADS ?= 4
PHASE_VERILATE := verilator --binary --timing -j $(PHASE_THREADS) -Wno-fatal -Wno-lint -Wno-style

PHASE_CORDIC_RTL := rtl/mer_cordic_rotate.sv rtl/mer_cordic_vector.sv
PHASE_TRACKER_RTL := rtl/mer_pkg.sv $(PHASE_CORDIC_RTL) rtl/mer_phase_tracker.sv
PHASE_REPORT_RTL := rtl/mer_pkg.sv rtl/mer_log_rom.sv rtl/mer_es_rom.sv rtl/mer_cordic_vector.sv \
	rtl/mer_lane_compress.sv rtl/mer_lane_mult.sv \
	rtl/mer_report_code.sv rtl/mer_report_fifo.sv rtl/mer_report.sv

.PHONY: phase-test report-test phase-vectors phase-synth

phase-vectors:
	@mkdir -p $(PHASE_VECTORS)
	$(PYTHON) tests/phase/gen_vectors.py $(PHASE_VECTORS)

phase-test: phase-vectors
	@echo "phase-test: building the CORDIC bench"
	$(PHASE_VERILATE) --top-module cordic_tb -Mdir $(PHASE_BUILD)/obj_cordic \
		rtl/mer_pkg.sv tests/phase/cordic_tb.sv $(PHASE_CORDIC_RTL) >$(PHASE_BUILD)/cordic_build.log
	$(PHASE_BUILD)/obj_cordic/Vcordic_tb +vectors=$(PHASE_VECTORS) | tee $(PHASE_BUILD)/cordic.log
	@grep -q '^CORDIC PASS' $(PHASE_BUILD)/cordic.log
	@echo "phase-test: building the phase tracker bench"
	$(PHASE_VERILATE) --top-module phase_tb -Mdir $(PHASE_BUILD)/obj_phase \
		$(PHASE_TRACKER_RTL) tests/phase/phase_tb.sv >$(PHASE_BUILD)/phase_build.log
	$(PHASE_BUILD)/obj_phase/Vphase_tb +vectors=$(PHASE_VECTORS) | tee $(PHASE_BUILD)/phase.log
	@grep -q '^PHASE PASS' $(PHASE_BUILD)/phase.log
	@echo "phase-test: one-lane smoke build"
	verilator --lint-only -Wno-fatal -Wno-lint -Wno-style -GLANES=1 --top-module mer_phase_tracker \
		$(PHASE_TRACKER_RTL)

report-test: phase-vectors
	@echo "report-test: building the report bench"
	$(PHASE_VERILATE) --top-module report_tb -Mdir $(PHASE_BUILD)/obj_report \
		$(PHASE_REPORT_RTL) tests/report/report_tb.sv >$(PHASE_BUILD)/report_build.log
	$(PHASE_BUILD)/obj_report/Vreport_tb +vectors=$(PHASE_VECTORS) | tee $(PHASE_BUILD)/report.log
	@grep -q '^REPORT PASS' $(PHASE_BUILD)/report.log
	@echo "report-test: one-lane smoke build"
	verilator --lint-only -Wno-fatal -Wno-lint -Wno-style -GLANES=1 --top-module mer_report \
		$(PHASE_REPORT_RTL)

phase-synth:
	tests/phase/synth.sh mer_cordic_rotate $(PHASE_CORDIC_RTL)
	tests/phase/synth.sh mer_cordic_vector $(PHASE_CORDIC_RTL)
	tests/phase/synth.sh mer_phase_tracker $(PHASE_TRACKER_RTL)
	tests/phase/synth.sh mer_report $(PHASE_REPORT_RTL)
