# Physical flow of mer_top, from synthesis to global route

FLOW_BUILD := build/flow
FLOW_VIEWS := $(FLOW_BUILD)/views
FLOW_ORFS := $(CURDIR)/$(FLOW_BUILD)/orfs
FLOW_NETLIST := $(FLOW_ORFS)/results/sky130hd/mer/base/1_2_yosys.v
FLOW_SRAMS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8
SRAM_VIEWS := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
FLOW_THREADS ?= 8
FLOW_OPENROAD := openroad -no_init -no_splash -exit -threads $(FLOW_THREADS)
FLOW_ORFS_MAKE := $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(FLOW_ORFS) NUM_CORES=$(FLOW_THREADS)
FLOW_RTL := $(or $(MER_RTL_FILES),$(wildcard rtl/*.sv))
export TMPDIR := /tmp

.PHONY: flow-views flow-synth flow-floorplan flow-place flow-repair flow-route flow-constraints flow-check flow-check-fails flow-early flow-ci flow-picture flow-clean

# SRAM run-time views
# Drop the 40 ps transition limit, which no cell meets, and give every input
# pin an antenna gate area so that the flow protects the nets into the macro.
$(FLOW_VIEWS)/%.lib: $(SRAM_VIEWS)/lib/%_TT_1p8V_25C.lib
	mkdir -p $(@D)
	sed -e '/max_transition *: *0\.04 *;/d' $< > $@

$(FLOW_VIEWS)/%.lef: $(SRAM_VIEWS)/lef/%.lef
	mkdir -p $(@D)
	awk '{print} /DIRECTION INPUT/{print "      ANTENNAGATEAREA 0.06 ;"}' $< > $@

flow-views: $(foreach ram,$(FLOW_SRAMS),$(FLOW_VIEWS)/$(ram).lib $(FLOW_VIEWS)/$(ram).lef)

# Synthesis in ORFS
$(FLOW_NETLIST): $(FLOW_RTL) flow/config.mk | flow-views
	$(FLOW_ORFS_MAKE) synth

$(FLOW_BUILD)/synth/mer_synth.v: $(FLOW_NETLIST)
	mkdir -p $(@D)
	cp $< $@

flow-synth: $(FLOW_BUILD)/synth/mer_synth.v

# Own stages
# Each stage reads the previous stage's database and writes its own.
FLOW_COMMON := flow/tcl/setup.tcl flow/sdc/mer.sdc

$(FLOW_BUILD)/scan/scan.odb: $(FLOW_NETLIST) flow/tcl/scan_replace.tcl $(FLOW_COMMON)
	$(FLOW_OPENROAD) -log $(FLOW_BUILD)/scan.log flow/tcl/scan_replace.tcl

$(FLOW_BUILD)/floorplan/floorplan.odb: $(FLOW_BUILD)/scan/scan.odb flow/tcl/floorplan.tcl
	$(FLOW_OPENROAD) -log $(FLOW_BUILD)/floorplan.log flow/tcl/floorplan.tcl

$(FLOW_BUILD)/pdn/pdn.odb: $(FLOW_BUILD)/floorplan/floorplan.odb flow/tcl/pdn.tcl
	$(FLOW_OPENROAD) -log $(FLOW_BUILD)/pdn.log flow/tcl/pdn.tcl

$(FLOW_BUILD)/taps/taps.odb: $(FLOW_BUILD)/pdn/pdn.odb flow/tcl/taps.tcl
	$(FLOW_OPENROAD) -log $(FLOW_BUILD)/taps.log flow/tcl/taps.tcl

$(FLOW_BUILD)/global/global.odb: $(FLOW_BUILD)/taps/taps.odb flow/tcl/place_global.tcl
	$(FLOW_OPENROAD) -log $(FLOW_BUILD)/global.log flow/tcl/place_global.tcl

$(FLOW_BUILD)/stitch/stitch.odb: $(FLOW_BUILD)/global/global.odb flow/tcl/stitch.tcl
	$(FLOW_OPENROAD) -log $(FLOW_BUILD)/stitch.log flow/tcl/stitch.tcl

$(FLOW_BUILD)/place/place.odb: $(FLOW_BUILD)/stitch/stitch.odb flow/tcl/place_detail.tcl
	$(FLOW_OPENROAD) -log $(FLOW_BUILD)/place.log flow/tcl/place_detail.tcl

$(FLOW_BUILD)/repair/repair.odb: $(FLOW_BUILD)/place/place.odb flow/tcl/repair.tcl
	$(FLOW_OPENROAD) -log $(FLOW_BUILD)/repair.log flow/tcl/repair.tcl

$(FLOW_BUILD)/groute/groute.odb: $(FLOW_BUILD)/repair/repair.odb flow/tcl/groute.tcl
	$(FLOW_OPENROAD) -log $(FLOW_BUILD)/groute.log flow/tcl/groute.tcl

flow-floorplan: $(FLOW_BUILD)/taps/taps.odb
flow-place: $(FLOW_BUILD)/place/place.odb
flow-repair: $(FLOW_BUILD)/repair/repair.odb
flow-route: $(FLOW_BUILD)/groute/groute.odb

# Checks
FLOW_CHECK := openroad -no_init -no_splash -exit -threads 4

flow-constraints: $(FLOW_BUILD)/place/place.odb
	MER_MODE=func MER_CHECK_DB=$< $(FLOW_CHECK) -log $(FLOW_BUILD)/constraints_func.log flow/tcl/check_constraints.tcl
	MER_MODE=shift MER_CHECK_DB=$< $(FLOW_CHECK) -log $(FLOW_BUILD)/constraints_shift.log flow/tcl/check_constraints.tcl

flow-check: $(FLOW_BUILD)/floorplan/floorplan.odb $(FLOW_BUILD)/place/place.odb
	MER_CHECK_DB=$(FLOW_BUILD)/floorplan/floorplan.odb $(FLOW_CHECK) -log $(FLOW_BUILD)/check_floorplan.log scripts/check_floorplan.tcl
	MER_CHECK_DB=$(FLOW_BUILD)/place/place.odb $(FLOW_CHECK) -log $(FLOW_BUILD)/check_place.log scripts/check_floorplan.tcl

# Show that the floorplan check fails on a macro turned R90
flow-check-fails: $(FLOW_BUILD)/floorplan/floorplan.odb
	$(FLOW_CHECK) scripts/make_bad_floorplan.tcl
	if MER_CHECK_DB=$(FLOW_BUILD)/bad/floorplan_r90.odb $(FLOW_CHECK) scripts/check_floorplan.tcl; then \
	  echo "check_floorplan passed a macro turned R90"; exit 1; \
	else \
	  echo "check_floorplan failed on a macro turned R90, as it must"; \
	fi

flow-early: $(FLOW_BUILD)/place/place.odb $(FLOW_BUILD)/synth/mer_synth.v
	signoff run signoff/mer.toml -j $(FLOW_THREADS) --early $(FLOW_BUILD)/place/place.odb --out $(FLOW_BUILD)/early

flow-ci: flow-synth flow-place
	$(MAKE) flow-constraints
	$(MAKE) flow-early
	$(MAKE) flow-check
	$(MAKE) flow-check-fails

# Layout picture
# The GUI of this OpenROAD fails to write images (GUI-0078), so the picture is
# drawn from the placed DEF, each cell coloured by its unit.
FLOW_PICTURE_STAGE ?= place
$(FLOW_BUILD)/%.def: $(FLOW_BUILD)/%.odb
	echo 'read_db $<; write_def $@' | $(FLOW_CHECK)

flow-picture: $(FLOW_BUILD)/$(FLOW_PICTURE_STAGE)/$(FLOW_PICTURE_STAGE).def flow-views
	python3 scripts/layout_picture.py $< doc/placed.png \
	  $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
	  $(foreach ram,$(FLOW_SRAMS),$(FLOW_VIEWS)/$(ram).lef)

flow-clean:
	rm -rf $(FLOW_BUILD)
