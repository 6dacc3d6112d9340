# Hand-off views of a finished layout

HANDOFF_BUILD := build/handoff
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift
HANDOFF_THREADS ?= 1
HANDOFF_OPENROAD := openroad -no_init -no_splash -exit -threads $(HANDOFF_THREADS)
HANDOFF_CORNER_SETUP := flow/tcl/setup.tcl flow/tcl/handoff_corners.tcl

# Views of one layout
# Arguments: name, database, constraints, GDS and output folder. Each
# timing model is written in a session of its own, because a session with
# several corners gives the fast model the slow delays.
define handoff_views
HANDOFF_VIEWS_$(1) := $(5)/$(1).gds $(5)/$(1).lef $(5)/$(1).v $(5)/$(1)_power.v $(5)/$(1)_pins.txt \
	$(foreach corner,$(HANDOFF_CORNERS),$(5)/$(1)_$(corner).spef $(5)/$(1)_$(corner).lib) \
	$(foreach mode,$(HANDOFF_MODES),$(5)/$(1)_$(mode).sdc) $(5)/$(1)_model.sdc
HANDOFF_RUN_$(1) := HANDOFF_DB=$(2) HANDOFF_OUT=$(5) HANDOFF_NAME=$(1)

$(5)/$(1).gds: $(4)
	mkdir -p $(5)
	cp $$< $$@

$(5)/$(1).lef $(5)/$(1).v $(5)/$(1)_power.v &: $(2) flow/tcl/handoff_layout.tcl
	mkdir -p $(5)
	$$(HANDOFF_RUN_$(1)) $$(HANDOFF_OPENROAD) -log $(5)/layout.log flow/tcl/handoff_layout.tcl

$(5)/$(1)_pins.txt: $(2) scripts/pin_order.tcl
	mkdir -p $(5)
	PIN_ORDER_DB=$(2) PIN_ORDER_FILE=$$@ $$(HANDOFF_OPENROAD) -log $(5)/pins.log scripts/pin_order.tcl

$(foreach corner,$(HANDOFF_CORNERS),$(5)/$(1)_$(corner).spef): $(5)/$(1)_%.spef: $(2) \
		flow/tcl/handoff_parasitics.tcl flow/tcl/handoff_corners.tcl
	mkdir -p $(5)
	$$(HANDOFF_RUN_$(1)) HANDOFF_CORNER=$$* $$(HANDOFF_OPENROAD) -log $(5)/parasitics_$$*.log \
	  flow/tcl/handoff_parasitics.tcl

$(foreach mode,$(HANDOFF_MODES),$(5)/$(1)_$(mode).sdc): $(5)/$(1)_%.sdc: $(2) $(3) \
		$(foreach corner,$(HANDOFF_CORNERS),$(5)/$(1)_$(corner).spef) flow/tcl/handoff_sdc.tcl \
		$(HANDOFF_CORNER_SETUP) | flow-views
	$$(HANDOFF_RUN_$(1)) HANDOFF_SDC=$(3) MER_MODE=$$* $$(HANDOFF_OPENROAD) -log $(5)/sdc_$$*.log \
	  flow/tcl/handoff_sdc.tcl

# Drop the driving cells from the functional mode for the timing models
$(5)/$(1)_model.sdc: $(5)/$(1)_func.sdc
	awk '/^set_driving_cell/ {skip = 1} !skip {print} !/\\$$$$/ {skip = 0}' $$< > $$@.part
	! grep -q set_driving_cell $$@.part
	mv $$@.part $$@

$(foreach corner,$(HANDOFF_CORNERS),$(5)/$(1)_$(corner).lib): $(5)/$(1)_%.lib: $(2) $(5)/$(1)_model.sdc \
		$(5)/$(1)_%.spef flow/tcl/views.tcl $(HANDOFF_CORNER_SETUP) | flow-views
	$$(HANDOFF_RUN_$(1)) HANDOFF_CORNER=$$* $$(HANDOFF_OPENROAD) -log $(5)/views_$$*.log flow/tcl/views.tcl

.PHONY: handoff-views-$(1) handoff-$(1)
handoff-views-$(1): $$(HANDOFF_VIEWS_$(1))
handoff-$(1): handoff-views-$(1)
endef

$(eval $(call handoff_views,mer,build/flow/final/mer.odb,flow/sdc/mer.sdc,build/flow/final/mer.gds,$(HANDOFF_BUILD)/mer))
$(eval $(call handoff_views,mer_eco,build/eco/final/mer_eco.odb,eco/mer_eco.sdc,build/eco/final/mer_eco.gds,$(HANDOFF_BUILD)/mer_eco))
