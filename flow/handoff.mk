# Hand-off views of a finished layout

HANDOFF_BUILD := build/handoff
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift
HANDOFF_THREADS ?= 1
HANDOFF_OPENROAD := openroad -no_init -no_splash -exit -threads $(HANDOFF_THREADS)
HANDOFF_CHECKS := scripts/check_handoff.sh scripts/check_handoff_layout.tcl scripts/check_handoff_netlist.tcl \
	scripts/check_handoff_power.tcl scripts/check_handoff_liberty.tcl scripts/check_handoff_gds.py \
	scripts/liberty_corners.py

# Stamp inputs
# Each view depends on a stamp of its inputs' content, as the flow's stages
# do. The kit's files of every corner go into every stamp.
HANDOFF_KIT_FILES := $(foreach corner,ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95, \
	$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$(corner).lib) \
	$(foreach rules,max nom min,$(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$(rules).calibre)
HANDOFF_INPUTS := flow/tcl/setup.tcl flow/tcl/handoff_corners.tcl $(HANDOFF_KIT_FILES) @openroad \
	HANDOFF_THREADS=$(HANDOFF_THREADS)

define handoff_stamp
FLOW_INPUTS_$(1) = $(2)
$$(eval $$(call flow-stamp,$(1)))
endef

# Views of one layout
# Arguments: name, database, constraints, GDS and output folder. Each
# timing model is written in a session of its own, because a session with
# several corners gives the fast model the slow delays.
define handoff_views
HANDOFF_VIEWS_$(1) := $(5)/$(1).gds $(5)/$(1).lef $(5)/$(1).v $(5)/$(1)_power.v $(5)/$(1)_pins.txt \
	$(foreach corner,$(HANDOFF_CORNERS),$(5)/$(1)_$(corner).spef) $(foreach mode,$(HANDOFF_MODES),$(5)/$(1)_$(mode).sdc) \
	$(5)/$(1)_model.sdc $(foreach corner,$(HANDOFF_CORNERS),$(5)/$(1)_$(corner).lib)
HANDOFF_RUN_$(1) := HANDOFF_DB=$(2) HANDOFF_OUT=$(5) HANDOFF_NAME=$(1)

$(5)/$(1).gds: $(4)
	mkdir -p $(5)
	cp $$< $$@

$(eval $(call handoff_stamp,handoff_$(1)_layout,flow/tcl/handoff_layout.tcl $(HANDOFF_INPUTS) $(2)))
$(5)/$(1).lef $(5)/$(1).v $(5)/$(1)_power.v &: $(FLOW_STAMPS)/handoff_$(1)_layout.stamp
	mkdir -p $(5)
	$$(call flow-run,$$(HANDOFF_RUN_$(1)) $$(HANDOFF_OPENROAD) -log $(5)/layout.log flow/tcl/handoff_layout.tcl)

$(eval $(call handoff_stamp,handoff_$(1)_pins,scripts/pin_order.tcl $(HANDOFF_INPUTS) $(2)))
$(5)/$(1)_pins.txt: $(FLOW_STAMPS)/handoff_$(1)_pins.stamp
	mkdir -p $(5)
	$$(call flow-run,PIN_ORDER_DB=$(2) PIN_ORDER_FILE=$$@ $$(HANDOFF_OPENROAD) -log $(5)/pins.log scripts/pin_order.tcl)

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_stamp,handoff_$(1)_spef_$(corner), \
	flow/tcl/handoff_parasitics.tcl $(HANDOFF_INPUTS) HANDOFF_CORNER=$(corner) $(2))))
$(foreach corner,$(HANDOFF_CORNERS),$(5)/$(1)_$(corner).spef): $(5)/$(1)_%.spef: $(FLOW_STAMPS)/handoff_$(1)_spef_%.stamp
	mkdir -p $(5)
	$$(call flow-run,$$(HANDOFF_RUN_$(1)) HANDOFF_CORNER=$$* $$(HANDOFF_OPENROAD) -log $(5)/parasitics_$$*.log \
	  flow/tcl/handoff_parasitics.tcl)

$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_stamp,handoff_$(1)_sdc_$(mode), \
	flow/tcl/handoff_sdc.tcl $(HANDOFF_INPUTS) $(FLOW_VIEW_FILES) flow/sdc/mer.sdc $(3) MER_MODE=$(mode) $(2) \
	$(foreach corner,$(HANDOFF_CORNERS),$(5)/$(1)_$(corner).spef))))
$(foreach mode,$(HANDOFF_MODES),$(5)/$(1)_$(mode).sdc): $(5)/$(1)_%.sdc: $(FLOW_STAMPS)/handoff_$(1)_sdc_%.stamp
	$$(call flow-run,$$(HANDOFF_RUN_$(1)) HANDOFF_SDC=$(3) MER_MODE=$$* $$(HANDOFF_OPENROAD) -log $(5)/sdc_$$*.log \
	  flow/tcl/handoff_sdc.tcl)

# Drop the driving cells from the functional mode for the timing models
$(5)/$(1)_model.sdc: $(5)/$(1)_func.sdc
	awk '/^set_driving_cell/ {skip = 1} !skip {print} !/\\$$$$/ {skip = 0}' $$< > $$@.part
	! grep -q set_driving_cell $$@.part
	mv $$@.part $$@

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_stamp,handoff_$(1)_lib_$(corner), \
	flow/tcl/views.tcl $(HANDOFF_INPUTS) $(FLOW_VIEW_FILES) HANDOFF_CORNER=$(corner) $(2) \
	$(5)/$(1)_model.sdc $(5)/$(1)_$(corner).spef)))
$(foreach corner,$(HANDOFF_CORNERS),$(5)/$(1)_$(corner).lib): $(5)/$(1)_%.lib: $(FLOW_STAMPS)/handoff_$(1)_lib_%.stamp
	$$(call flow-run,$$(HANDOFF_RUN_$(1)) HANDOFF_CORNER=$$* $$(HANDOFF_OPENROAD) -log $(5)/views_$$*.log flow/tcl/views.tcl)

# Check the views against the database
$(5)/check.log: $$(HANDOFF_VIEWS_$(1)) $(HANDOFF_CHECKS)
	set -o pipefail; scripts/check_handoff.sh $(2) $(5) $(1) 2>&1 | tee $$@.part
	mv $$@.part $$@

.PHONY: handoff-views-$(1) handoff-check-$(1) handoff-$(1)
handoff-views-$(1): $$(HANDOFF_VIEWS_$(1))
handoff-check-$(1): $(5)/check.log
handoff-$(1): handoff-views-$(1) handoff-check-$(1)
endef

$(eval $(call handoff_views,mer,build/flow/final/mer.odb,flow/sdc/mer.sdc,build/flow/final/mer.gds,$(HANDOFF_BUILD)/mer))
$(eval $(call handoff_views,mer_eco,build/eco/final/mer_eco.odb,eco/mer_eco.sdc,build/eco/final/mer_eco.gds,$(HANDOFF_BUILD)/mer_eco))

# Check that the ECO kept the outline and pins
$(HANDOFF_BUILD)/mer_eco/frozen.log: $(HANDOFF_VIEWS_mer) $(HANDOFF_VIEWS_mer_eco) scripts/check_frozen_pins.sh
	set -o pipefail; scripts/check_frozen_pins.sh $(HANDOFF_BUILD)/mer mer $(HANDOFF_BUILD)/mer_eco mer_eco | tee $@.part
	mv $@.part $@

handoff-mer_eco: $(HANDOFF_BUILD)/mer_eco/frozen.log

# Show that the view checks fail on views with a fault in each
HANDOFF_BAD := $(HANDOFF_BUILD)/bad
.PHONY: handoff-check-fails
handoff-check-fails: handoff-views-mer
	python3 scripts/make_bad_handoff.py $(HANDOFF_BUILD)/mer $(HANDOFF_BAD) mer \
	  $(SRAM_VIEWS)/gds/sky130_sram_1kbyte_1rw1r_8x1024_8.gds
	if scripts/check_handoff.sh build/flow/final/mer.odb $(HANDOFF_BAD) mer > $(HANDOFF_BAD)/check.log 2>&1; then \
	  echo "the view checks passed views with faults"; exit 1; \
	fi
	grep -E '^(FAIL|pass)' $(HANDOFF_BAD)/check.log
	status=0; \
	while read -r expected; do \
	  grep -q -e "^$$expected" $(HANDOFF_BAD)/check.log || { echo "not failed: $$expected"; status=1; }; \
	done < $(HANDOFF_BAD)/expected.txt; \
	test $$status -eq 0
	echo "the view checks failed on every fault, as they must"
	if scripts/check_frozen_pins.sh $(HANDOFF_BUILD)/mer mer $(HANDOFF_BAD) mer; then \
	  echo "the frozen pin check passed a moved pin"; exit 1; \
	fi
	echo "the frozen pin check failed on a moved pin and a changed abstract, as it must"

# Layout tables of the integration guide
# INTEGRATION_SOURCE names the layout of the views, which the tables cite.
.PHONY: integration-layout
integration-layout: $(HANDOFF_BUILD)/mer/mer.lef $(HANDOFF_BUILD)/mer/mer_pins.txt \
		$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_BUILD)/mer/mer_$(corner).lib)
	$(if $(INTEGRATION_SOURCE),,$(error INTEGRATION_SOURCE must name the layout that the views come from))
	python3 scripts/integration_layout.py $(HANDOFF_BUILD)/mer/mer.lef $(HANDOFF_BUILD)/mer/mer_pins.txt \
	  doc/integration_layout.inc --source "$(INTEGRATION_SOURCE)" \
	  $(foreach corner,$(HANDOFF_CORNERS),--model $(corner)=$(HANDOFF_BUILD)/mer/mer_$(corner).lib)
