# HARMONICA-MER build

SHELL := /bin/bash
.DEFAULT_GOAL := ci
export TMPDIR ?= /tmp

SIGNOFF_CONFIG := signoff/mer.toml
THREADS ?= 8

include model/model.mk
include flow/flow.mk
include flow/handoff.mk
include eco/eco.mk
-include tests/lane/lane.mk
-include tests/phase/phase.mk
-include tests/grant/grant.mk
-include tests/fabric/fabric.mk
-include tests/scan/scan.mk
-include tests/four_state/four_state.mk
-include tests/top/top.mk
-include tests/stamps/stamps.mk

# Unit tests of the units and the model
.PHONY: unit
unit: model-test lane-test phase-test report-test grant-test fabric-test

# Sign-off checks that need only the sources
.PHONY: function
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function

# Everything CI runs on a landing
.PHONY: ci
ci: unit function flow-ci unread-outputs

# Logic behind unread submodule outputs, in the flow's netlist
# The probe is first shown to fail on a copy with one unread output added.
UNREAD_BUILD := build/unread
UNREAD_NETLIST ?= $(FLOW_NETLIST)
.PHONY: unread-outputs
unread-outputs: $(UNREAD_NETLIST)
	@mkdir -p $(UNREAD_BUILD)
	python3 scripts/make_bad_unread.py $< $(UNREAD_BUILD)/bad.v
	if MER_UNREAD_NETLIST=$(UNREAD_BUILD)/bad.v yosys -q -l $(UNREAD_BUILD)/bad.log -c scripts/unread_outputs.tcl \
	    > $(UNREAD_BUILD)/bad.txt 2>&1; then \
	  cat $(UNREAD_BUILD)/bad.txt; echo "unread-outputs passed a netlist with an unread output"; exit 1; \
	fi
	cat $(UNREAD_BUILD)/bad.txt
	@grep -q "spare_register" $(UNREAD_BUILD)/bad.txt || { echo "unread-outputs failed without naming the added register"; exit 1; }
	@echo "unread-outputs failed on the netlist with an unread output added, as it must"
	MER_UNREAD_NETLIST=$< yosys -q -l $(UNREAD_BUILD)/flow.log -c scripts/unread_outputs.tcl

# Supply feed points for the drop analysis, from the final database
.PHONY: signoff-sources
signoff-sources: build/flow/final/mer.odb
	MER_SOURCES_DB=$< MER_SOURCES_TOML=signoff/mer.sources.toml \
	  openroad -no_init -no_splash -exit scripts/power_sources.tcl

# Whole sign-off
# Builds the layout from the sources to GDS, then runs the sign-off command
# and the project's own scripts, then builds the ECO database from the base,
# signs off its variant and builds and checks its hand-off views. Every part
# runs even after a failure, and the target fails if any part failed.
.PHONY: signoff
signoff:
	$(MAKE) flow-all handoff-views-mer
	$(MAKE) signoff-sources
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --record --out build/signoff/mer || status=1; \
	for target in scan-shift four-state utilization clock-skew handoff-check-mer; do \
	  $(MAKE) $$target || { echo "$$target failed"; status=1; }; \
	done; \
	for target in eco eco-signoff hold-share eco-macros eco-sdc handoff-mer_eco; do \
	  $(MAKE) $$target || { echo "$$target failed"; status=1; }; \
	done; \
	exit $$status

# Clock skew and insertion delay
# The targets come from the specification. The extracted SPEF of the
# sign-off run is read where there is one for the corner, and wires are
# estimated from placement where there is not.
CLOCK_SKEW_BUILD := build/clock_skew
CLOCK_SKEW_DB ?= $(FLOW_BUILD)/final/mer.odb
CLOCK_SKEW_SPEF ?= build/signoff/mer/parasitics
CLOCK_SKEW_CORNERS := ss_100C_1v60 tt_025C_1v80
CLOCK_SKEW_BAD_DB := $(CLOCK_SKEW_BUILD)/bad/late_flop.odb

# $(call clock_skew_check,DATABASE,SPEF_DIR,LOG_DIR)
define clock_skew_check
mkdir -p $(3); status=0; \
for corner in $(CLOCK_SKEW_CORNERS); do \
  spef=$(2)/$$corner.spef; [ -f "$$spef" ] || spef=; \
  MER_SKEW_DB=$(1) MER_SKEW_CORNER=$$corner MER_SKEW_SPEF=$$spef \
    openroad -no_init -no_splash -exit -threads $(THREADS) scripts/clock_skew.tcl > $(3)/$$corner.log 2>&1 || status=1; \
  grep -E '^(clock_skew|ok|FAIL|info|Error)' $(3)/$$corner.log; \
  grep -q '^clock_skew: 0 failures' $(3)/$$corner.log || status=1; \
done; exit $$status
endef

.PHONY: clock-skew clock-skew-fails
clock-skew: $(CLOCK_SKEW_DB)
	$(call clock_skew_check,$(CLOCK_SKEW_DB),$(CLOCK_SKEW_SPEF),$(CLOCK_SKEW_BUILD)/run)

# Show that the check fails on a flop clocked four delay cells late
# Only the core_clk skew may fail, at both corners, and the late flop must be
# the latest core_clk pin, so that neither a failure of the tools nor a skew
# that the database already had passes for the expected one.
clock-skew-fails: $(CLOCK_SKEW_DB)
	MER_SKEW_DB=$(CLOCK_SKEW_DB) MER_BAD_DB=$(CLOCK_SKEW_BAD_DB) \
	  openroad -no_init -no_splash -exit -threads $(THREADS) scripts/make_bad_clock_skew.tcl
	if ($(call clock_skew_check,$(CLOCK_SKEW_BAD_DB),$(CLOCK_SKEW_BUILD)/bad,$(CLOCK_SKEW_BUILD)/bad_run)); then \
	  echo "clock_skew passed a flop clocked four delay cells late"; exit 1; \
	fi
	test "$$(cat $(CLOCK_SKEW_BUILD)/bad_run/*.log | grep -c '^FAIL core_clk skew')" -eq 2
	test "$$(cat $(CLOCK_SKEW_BUILD)/bad_run/*.log | grep -c '^FAIL')" -eq 2
	test "$$(cat $(CLOCK_SKEW_BUILD)/bad_run/*.log | grep -c '^ok   .*_clk skew')" -eq 4
	test "$$(cat $(CLOCK_SKEW_BUILD)/bad_run/*.log | grep -cxF "info core_clk latest $$(cat $(CLOCK_SKEW_BAD_DB).pin)")" -eq 2
	echo "clock_skew failed on a flop clocked four delay cells late, as it must"

# Hand-off views of the base and the ECO layout, each checked
.PHONY: handoff
handoff: handoff-mer handoff-mer_eco

# Routed layout picture, from the final GDS
.PHONY: routed-picture
routed-picture: build/flow/final/mer.gds
	klayout -zz -r scripts/routed_picture.py -rd gds=$< -rd png=doc/routed.png
