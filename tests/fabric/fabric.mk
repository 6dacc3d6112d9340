# Fabric unit tests: register slave, core crossing, capture bus

FABRIC_BUILD  := build/fabric
FABRIC_CELLS  := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
FABRIC_THREADS ?= 4

FABRIC_TB_RTL := rtl/mer_ahb_slave.sv rtl/mer_regs.sv rtl/mer_sync.sv rtl/mer_reset_sync.sv
CAPTURE_TB_RTL := rtl/mer_capture.sv rtl/mer_clock_gate.sv rtl/mer_reset_sync.sv

.PHONY: fabric-test fabric-test-regs fabric-test-capture

fabric-test: fabric-test-regs fabric-test-capture

fabric-test-regs:
	@mkdir -p $(FABRIC_BUILD)
	@echo "fabric-test: building the register slave bench"
	verilator --binary --timing -j $(FABRIC_THREADS) -Wno-fatal --top-module fabric_tb \
		-Mdir $(FABRIC_BUILD)/obj_fabric tests/fabric/fabric_tb.sv $(FABRIC_TB_RTL) >$(FABRIC_BUILD)/fabric_build.log
	$(FABRIC_BUILD)/obj_fabric/Vfabric_tb | tee $(FABRIC_BUILD)/fabric.log
	@grep -q '^FABRIC PASS' $(FABRIC_BUILD)/fabric.log

fabric-test-capture:
	@mkdir -p $(FABRIC_BUILD)
	@test -f $(FABRIC_CELLS)/sky130_fd_sc_hd.v || { echo "fabric-test: no sky130_fd_sc_hd cell models under $(FABRIC_CELLS)"; exit 1; }
	@echo "fabric-test: building the capture bench with the sky130 clock gate model"
	iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY= -s capture_tb -o $(FABRIC_BUILD)/capture_tb.vvp \
		tests/fabric/capture_tb.sv $(CAPTURE_TB_RTL) \
		$(FABRIC_CELLS)/primitives.v $(FABRIC_CELLS)/sky130_fd_sc_hd.v 2>$(FABRIC_BUILD)/capture_build.log
	vvp -n $(FABRIC_BUILD)/capture_tb.vvp | tee $(FABRIC_BUILD)/capture.log
	@grep -q '^CAPTURE PASS' $(FABRIC_BUILD)/capture.log
