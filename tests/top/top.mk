# Top-level timing of the flow's netlist without wires

TOP_BUILD := build/top
TOP_NETLIST ?= $(FLOW_NETLIST)

# Time the synthesized top at the slow corner with the flow's constraints
.PHONY: top-timing
top-timing: $(TOP_NETLIST)
	@mkdir -p $(TOP_BUILD)
	@echo "top-timing: timing $(TOP_NETLIST) with buffered fanout"
	TOP_NETLIST=$(TOP_NETLIST) TOP_BUILD=$(TOP_BUILD) openroad -no_init -no_splash -exit tests/top/top_timing.tcl \
	  > $(TOP_BUILD)/timing.log 2>&1 || { tail -20 $(TOP_BUILD)/timing.log; exit 1; }
	@grep -E "^wns|^tns|Design area" $(TOP_BUILD)/timing_summary.txt
	python3 tests/top/endpoint_report.py $(TOP_BUILD)/timing_endpoints.txt
