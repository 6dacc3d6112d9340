# Scan shift simulation and starting utilization

SCAN_BUILD := build/scan
SCAN_DB ?= $(firstword $(wildcard $(FLOW_BUILD)/final/mer.odb) $(FLOW_BUILD)/stitch/stitch.odb)
SCAN_BAD_DB := $(SCAN_BUILD)/bad/cut_enable.odb
SCAN_OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)

.PHONY: scan-shift scan-shift-fails utilization utilization-fails

scan-shift: $(SCAN_DB)
	THREADS=$(THREADS) bash scripts/scan_shift.sh $(SCAN_DB) $(SCAN_BUILD)/shift

# Show that the simulation fails on a flop whose scan enable is cut
# Only the chain with the cut may fail, so a failure of the tools does not
# pass for the expected one.
scan-shift-fails: $(SCAN_DB)
	MER_SCAN_DB=$(SCAN_DB) MER_BAD_DB=$(SCAN_BAD_DB) $(SCAN_OPENROAD) scripts/make_bad_scan.tcl
	if THREADS=$(THREADS) bash scripts/scan_shift.sh $(SCAN_BAD_DB) $(SCAN_BUILD)/shift_bad; then \
	  echo "scan_shift passed a chain with a cut scan enable"; exit 1; \
	fi
	grep -q '^FAIL chain 4:' $(SCAN_BUILD)/shift_bad/run.log
	test "$$(grep -c '^ok   chain' $(SCAN_BUILD)/shift_bad/run.log)" -eq 9
	echo "scan_shift failed on chain 4 with its scan enable cut, as it must"

# Starting utilization
# The floorplan check computes the figure on the floorplan database and fails
# it above the specification's 45%. These targets print that line alone and
# fail when it is missing or failed, whatever the other checks say.
UTILIZATION_DB ?= $(FLOW_BUILD)/floorplan/floorplan.odb
UTILIZATION_BAD_DB ?= $(FLOW_BUILD)/place/place.odb

define utilization_check
{ MER_CHECK_DB=$(1) $(SCAN_OPENROAD) scripts/check_floorplan.tcl > $(2) 2>&1; \
  grep 'starting utilization' $(2) || echo "no starting utilization computed for $(1)"; \
  grep -q '^ok   starting utilization' $(2); }
endef

utilization: $(UTILIZATION_DB)
	mkdir -p $(SCAN_BUILD)
	$(call utilization_check,$(UTILIZATION_DB),$(SCAN_BUILD)/utilization.log)

# Show that the target fails on a placed database, which has no starting figure
utilization-fails: $(UTILIZATION_BAD_DB)
	mkdir -p $(SCAN_BUILD)
	if $(call utilization_check,$(UTILIZATION_BAD_DB),$(SCAN_BUILD)/utilization_bad.log); then \
	  echo "utilization passed a placed database"; exit 1; \
	fi
	grep -q '^info utilization after placement' $(SCAN_BUILD)/utilization_bad.log
	echo "utilization failed on a placed database, as it must"
