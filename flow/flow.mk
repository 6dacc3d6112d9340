# Physical flow of mer_top, from synthesis to GDS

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
export FLOW_BUILD_DIR := $(FLOW_BUILD)

.PHONY: flow-views flow-synth flow-floorplan flow-place flow-repair flow-route flow-constraints flow-constraints-fails flow-check flow-check-fails flow-early flow-ci flow-picture flow-clean \
	flow-cts flow-groute flow-guides flow-droute flow-postroute flow-postroute2 flow-postroute3 flow-final flow-gds flow-all

# Stage stamps
# Each stage's output depends on its stamp alone. The stamp lists the digest
# of every file that the stage reads, the settings that change its result and
# the tool's version. It is checked on every make and rewritten only when
# that list changes, so the file dates of a new checkout rerun nothing.
# FLOW_INPUTS_X lists the inputs of stage X, a setting as NAME=VALUE and a
# tool as @tool, and $(eval $(call flow-stamp,X)) below the list makes the
# stamp. A file added to the list after that line is hashed but is not built
# before the stamp.
FLOW_STAMPS := $(FLOW_BUILD)/stamps
flow-stamp-files = $(foreach input,$(1),$(if $(findstring =,$(input))$(filter @%,$(input)),,$(input)))

define flow-stamp
$(FLOW_STAMPS)/$(1).stamp: $(call flow-stamp-files,$(FLOW_INPUTS_$(1))) flow-stamp-check
	@bash scripts/stamp.sh $$@ $$(FLOW_INPUTS_$(1))
endef

.PHONY: flow-stamp-check
flow-stamp-check:

# Remove the output before a stage runs and again when it fails. Some stages
# save their database more than once, and a failed run would otherwise leave
# a database newer than its stamp.
flow-run = rm -f $@ && $(1) || { rm -f $@; exit 1; }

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
FLOW_VIEW_FILES = $(foreach ram,$(FLOW_SRAMS),$(FLOW_VIEWS)/$(ram).lib $(FLOW_VIEWS)/$(ram).lef)

# Synthesis in ORFS
# ORFS judges its own results by file dates, so a changed stamp clears them.
# make -n, -q and -t still run a line that calls make, so the netlist is
# removed after a failure only in a real run.
FLOW_INPUTS_synth = $(FLOW_RTL) flow/config.mk $(FLOW_VIEW_FILES) @yosys
$(eval $(call flow-stamp,synth))
flow-dry-run = $(foreach flag,n q t,$(findstring $(flag),$(firstword -$(MAKEFLAGS))))

$(FLOW_NETLIST): $(FLOW_STAMPS)/synth.stamp
	$(FLOW_ORFS_MAKE) clean_synth
	$(FLOW_ORFS_MAKE) synth || { $(if $(strip $(flow-dry-run)),,rm -f $@;) exit 1; }

$(FLOW_BUILD)/synth/mer_synth.v: $(FLOW_NETLIST)
	mkdir -p $(@D)
	cp $< $@

flow-synth: $(FLOW_BUILD)/synth/mer_synth.v

# Own stages
# Each stage reads the previous stage's database and writes its own.
FLOW_COMMON := flow/tcl/setup.tcl flow/sdc/mer.sdc
FLOW_STAGE_INPUTS = $(FLOW_COMMON) $(FLOW_VIEW_FILES) @openroad \
	$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
	$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib \
	$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
	$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
	$(FLOW_HOME)/platforms/sky130hd/setRC.tcl

FLOW_INPUTS_scan = flow/tcl/scan_replace.tcl $(FLOW_STAGE_INPUTS) FLOW_THREADS=$(FLOW_THREADS) $(FLOW_NETLIST)
$(eval $(call flow-stamp,scan))
$(FLOW_BUILD)/scan/scan.odb: $(FLOW_STAMPS)/scan.stamp
	$(call flow-run,$(FLOW_OPENROAD) -log $(FLOW_BUILD)/scan.log flow/tcl/scan_replace.tcl)

FLOW_INPUTS_floorplan = flow/tcl/floorplan.tcl $(FLOW_HOME)/platforms/sky130hd/make_tracks.tcl $(FLOW_STAGE_INPUTS) \
	FLOW_THREADS=$(FLOW_THREADS) $(FLOW_BUILD)/scan/scan.odb
$(eval $(call flow-stamp,floorplan))
$(FLOW_BUILD)/floorplan/floorplan.odb: $(FLOW_STAMPS)/floorplan.stamp
	$(call flow-run,$(FLOW_OPENROAD) -log $(FLOW_BUILD)/floorplan.log flow/tcl/floorplan.tcl)

FLOW_INPUTS_pdn = flow/tcl/pdn.tcl $(FLOW_STAGE_INPUTS) FLOW_THREADS=$(FLOW_THREADS) $(FLOW_BUILD)/floorplan/floorplan.odb
$(eval $(call flow-stamp,pdn))
$(FLOW_BUILD)/pdn/pdn.odb: $(FLOW_STAMPS)/pdn.stamp
	$(call flow-run,$(FLOW_OPENROAD) -log $(FLOW_BUILD)/pdn.log flow/tcl/pdn.tcl)

FLOW_INPUTS_taps = flow/tcl/taps.tcl $(FLOW_STAGE_INPUTS) FLOW_THREADS=$(FLOW_THREADS) $(FLOW_BUILD)/pdn/pdn.odb
$(eval $(call flow-stamp,taps))
$(FLOW_BUILD)/taps/taps.odb: $(FLOW_STAMPS)/taps.stamp
	$(call flow-run,$(FLOW_OPENROAD) -log $(FLOW_BUILD)/taps.log flow/tcl/taps.tcl)

FLOW_INPUTS_global = flow/tcl/place_global.tcl $(FLOW_STAGE_INPUTS) FLOW_THREADS=$(FLOW_THREADS) $(FLOW_BUILD)/taps/taps.odb
$(eval $(call flow-stamp,global))
$(FLOW_BUILD)/global/global.odb: $(FLOW_STAMPS)/global.stamp
	$(call flow-run,$(FLOW_OPENROAD) -log $(FLOW_BUILD)/global.log flow/tcl/place_global.tcl)

FLOW_INPUTS_stitch = flow/tcl/stitch.tcl $(FLOW_STAGE_INPUTS) FLOW_THREADS=$(FLOW_THREADS) $(FLOW_BUILD)/global/global.odb
$(eval $(call flow-stamp,stitch))
$(FLOW_BUILD)/stitch/stitch.odb: $(FLOW_STAMPS)/stitch.stamp
	$(call flow-run,$(FLOW_OPENROAD) -log $(FLOW_BUILD)/stitch.log flow/tcl/stitch.tcl)

FLOW_INPUTS_place = flow/tcl/place_detail.tcl $(FLOW_STAGE_INPUTS) FLOW_THREADS=$(FLOW_THREADS) $(FLOW_BUILD)/stitch/stitch.odb
$(eval $(call flow-stamp,place))
$(FLOW_BUILD)/place/place.odb: $(FLOW_STAMPS)/place.stamp
	$(call flow-run,$(FLOW_OPENROAD) -log $(FLOW_BUILD)/place.log flow/tcl/place_detail.tcl)

FLOW_INPUTS_repair = flow/tcl/repair.tcl $(FLOW_STAGE_INPUTS) FLOW_THREADS=$(FLOW_THREADS) $(FLOW_BUILD)/place/place.odb
$(eval $(call flow-stamp,repair))
$(FLOW_BUILD)/repair/repair.odb: $(FLOW_STAMPS)/repair.stamp
	$(call flow-run,$(FLOW_OPENROAD) -log $(FLOW_BUILD)/repair.log flow/tcl/repair.tcl)

FLOW_INPUTS_cts = flow/tcl/cts.tcl $(FLOW_STAGE_INPUTS) FLOW_THREADS=$(FLOW_THREADS) $(FLOW_BUILD)/repair/repair.odb
$(eval $(call flow-stamp,cts))
$(FLOW_BUILD)/cts/cts.odb: $(FLOW_STAMPS)/cts.stamp
	$(call flow-run,$(FLOW_OPENROAD) -log $(FLOW_BUILD)/cts.log flow/tcl/cts.tcl)

FLOW_INPUTS_groute = flow/tcl/groute.tcl $(FLOW_STAGE_INPUTS) FLOW_THREADS=$(FLOW_THREADS) $(FLOW_BUILD)/cts/cts.odb
$(eval $(call flow-stamp,groute))
$(FLOW_BUILD)/groute/groute.odb: $(FLOW_STAMPS)/groute.stamp
	$(call flow-run,$(FLOW_OPENROAD) -log $(FLOW_BUILD)/groute.log flow/tcl/groute.tcl)

# FLOW_ROUTE_ITERATIONS bounds the detailed router and FLOW_ANTENNA_ITERATIONS
# its pass after antenna repair. The router stops by itself at zero markers,
# so the bounds only end a route that stalls. The router's result depends on
# its thread count, which is pinned.
FLOW_ROUTE_ITERATIONS ?= 40
FLOW_ROUTE_THREADS ?= 10
FLOW_ANTENNA_ITERATIONS ?= 20
# FLOW_ROUTE_RESUME=1 restarts the stage from the first pass that a stopped
# run of it saved (droute/routed.odb), for a run whose antenna round stopped.
FLOW_ROUTE_RESUME ?= 0
FLOW_INPUTS_guides = flow/tcl/guides.tcl $(FLOW_STAGE_INPUTS) FLOW_THREADS=$(FLOW_THREADS) $(FLOW_BUILD)/groute/groute.odb
$(eval $(call flow-stamp,guides))
$(FLOW_BUILD)/guides/guides.odb: $(FLOW_STAMPS)/guides.stamp
	$(call flow-run,$(FLOW_OPENROAD) -log $(FLOW_BUILD)/guides.log flow/tcl/guides.tcl)

# FLOW_ROUTE_RESUME is left out of the stamp, so that a later make without it
# keeps the database of a resumed run, as it did before stamps.
FLOW_INPUTS_droute = flow/tcl/droute.tcl flow/tcl/routed_repair.tcl $(FLOW_STAGE_INPUTS) FLOW_ROUTE_ITERATIONS=$(FLOW_ROUTE_ITERATIONS) \
	FLOW_ROUTE_THREADS=$(FLOW_ROUTE_THREADS) FLOW_ANTENNA_ITERATIONS=$(FLOW_ANTENNA_ITERATIONS) $(FLOW_BUILD)/guides/guides.odb
$(eval $(call flow-stamp,droute))
$(FLOW_BUILD)/droute/droute.odb: $(FLOW_STAMPS)/droute.stamp
	$(call flow-run,FLOW_ROUTE_ITERATIONS=$(FLOW_ROUTE_ITERATIONS) FLOW_ANTENNA_ITERATIONS=$(FLOW_ANTENNA_ITERATIONS) FLOW_ROUTE_RESUME=$(FLOW_ROUTE_RESUME) openroad -no_init -no_splash -exit -threads $(FLOW_ROUTE_THREADS) \
	  -log $(FLOW_BUILD)/droute.log flow/tcl/droute.tcl)

# Repair on the extracted routed wires, and route the changed nets
# Each route runs in rounds of at most FLOW_POSTROUTE_ITERATIONS iterations,
# and after a round that leaves markers the nets that they name are routed
# again, up to FLOW_POSTROUTE_ROUNDS rounds. The antenna rounds left 55, 12
# and 7 nets on the run of eeed202, still falling after its two rounds. The
# bound of 15 iterations cut off the first antenna round's route of ab763cc
# while its markers still fell (129, 101, 59); it is 40 since
# (flow/tcl/routed_route.tcl, route_until_clean).
FLOW_POSTROUTE_ITERATIONS ?= 40
FLOW_POSTROUTE_ROUNDS ?= 2
FLOW_POSTROUTE_ANTENNA_ROUNDS ?= 3
FLOW_EXTRACT_RULES := flow/tcl/extract_corner.tcl $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre \
	$(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre \
	$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
FLOW_INPUTS_postroute = flow/tcl/postroute_extract.tcl flow/tcl/postroute.tcl flow/tcl/routed_repair.tcl \
	flow/tcl/routed_route.tcl flow/tcl/limit_repair.tcl $(FLOW_EXTRACT_RULES) $(FLOW_STAGE_INPUTS) \
	FLOW_POSTROUTE_ITERATIONS=$(FLOW_POSTROUTE_ITERATIONS) FLOW_POSTROUTE_ROUNDS=$(FLOW_POSTROUTE_ROUNDS) \
	FLOW_POSTROUTE_ANTENNA_ROUNDS=$(FLOW_POSTROUTE_ANTENNA_ROUNDS) FLOW_ROUTE_THREADS=$(FLOW_ROUTE_THREADS) \
	$(FLOW_BUILD)/droute/droute.odb
$(eval $(call flow-stamp,postroute))
$(FLOW_BUILD)/postroute/postroute.odb: $(FLOW_STAMPS)/postroute.stamp
	$(call flow-run,FLOW_EXTRACT_CORNER=slow $(FLOW_OPENROAD) -log $(FLOW_BUILD)/postroute_extract_slow.log flow/tcl/postroute_extract.tcl && \
	  FLOW_EXTRACT_CORNER=fast $(FLOW_OPENROAD) -log $(FLOW_BUILD)/postroute_extract_fast.log flow/tcl/postroute_extract.tcl && \
	  FLOW_POSTROUTE_ITERATIONS=$(FLOW_POSTROUTE_ITERATIONS) FLOW_POSTROUTE_ROUNDS=$(FLOW_POSTROUTE_ROUNDS) \
	  FLOW_POSTROUTE_ANTENNA_ROUNDS=$(FLOW_POSTROUTE_ANTENNA_ROUNDS) openroad -no_init -no_splash -exit -threads $(FLOW_ROUTE_THREADS) \
	  -log $(FLOW_BUILD)/postroute.log flow/tcl/postroute.tcl)

# Second pass of the repair after routing
# The first pass's antenna rounds reroute nets after its repair: on the run
# of b2797ca they took setup at ss from +0.03 ns (nominal) to -0.980 ns at
# sign-off and left 60 pins over the slew limit. The second pass extracts
# the first pass's wires and runs the same repair, route and antenna rounds
# on them (flow/tcl/postroute.tcl).
FLOW_INPUTS_postroute2 = flow/tcl/postroute_extract.tcl flow/tcl/postroute.tcl flow/tcl/routed_repair.tcl \
	flow/tcl/routed_route.tcl flow/tcl/limit_repair.tcl $(FLOW_EXTRACT_RULES) $(FLOW_STAGE_INPUTS) \
	FLOW_POSTROUTE_ITERATIONS=$(FLOW_POSTROUTE_ITERATIONS) FLOW_POSTROUTE_ROUNDS=$(FLOW_POSTROUTE_ROUNDS) \
	FLOW_POSTROUTE_ANTENNA_ROUNDS=$(FLOW_POSTROUTE_ANTENNA_ROUNDS) FLOW_ROUTE_THREADS=$(FLOW_ROUTE_THREADS) \
	$(FLOW_BUILD)/postroute/postroute.odb
$(eval $(call flow-stamp,postroute2))
$(FLOW_BUILD)/postroute2/postroute2.odb: $(FLOW_STAMPS)/postroute2.stamp
	$(call flow-run,FLOW_POSTROUTE_INPUT=postroute FLOW_POSTROUTE_OUTPUT=postroute2 FLOW_EXTRACT_CORNER=slow \
	  $(FLOW_OPENROAD) -log $(FLOW_BUILD)/postroute2_extract_slow.log flow/tcl/postroute_extract.tcl && \
	  FLOW_POSTROUTE_INPUT=postroute FLOW_POSTROUTE_OUTPUT=postroute2 FLOW_EXTRACT_CORNER=fast \
	  $(FLOW_OPENROAD) -log $(FLOW_BUILD)/postroute2_extract_fast.log flow/tcl/postroute_extract.tcl && \
	  FLOW_POSTROUTE_INPUT=postroute FLOW_POSTROUTE_OUTPUT=postroute2 \
	  FLOW_POSTROUTE_ITERATIONS=$(FLOW_POSTROUTE_ITERATIONS) FLOW_POSTROUTE_ROUNDS=$(FLOW_POSTROUTE_ROUNDS) \
	  FLOW_POSTROUTE_ANTENNA_ROUNDS=$(FLOW_POSTROUTE_ANTENNA_ROUNDS) openroad -no_init -no_splash -exit -threads $(FLOW_ROUTE_THREADS) \
	  -log $(FLOW_BUILD)/postroute2.log flow/tcl/postroute.tcl)

# Third pass of the repair after routing
# The same scripts run a third time, on the second pass's wires. In the
# trial of 2bd9bfd's passes on the detailed route of 7db3406
# (runs/postroute-corners.rst), the second pass's output read +0.01 ns of
# setup at ss and 50 slew misses on two SRAM address nets of lane 1 once
# extracted, where its repair had read none; a third pass took them to
# +0.06 ns and 2.
FLOW_INPUTS_postroute3 = flow/tcl/postroute_extract.tcl flow/tcl/postroute.tcl flow/tcl/routed_repair.tcl \
	flow/tcl/routed_route.tcl flow/tcl/limit_repair.tcl $(FLOW_EXTRACT_RULES) $(FLOW_STAGE_INPUTS) \
	FLOW_POSTROUTE_ITERATIONS=$(FLOW_POSTROUTE_ITERATIONS) FLOW_POSTROUTE_ROUNDS=$(FLOW_POSTROUTE_ROUNDS) \
	FLOW_POSTROUTE_ANTENNA_ROUNDS=$(FLOW_POSTROUTE_ANTENNA_ROUNDS) FLOW_ROUTE_THREADS=$(FLOW_ROUTE_THREADS) \
	$(FLOW_BUILD)/postroute2/postroute2.odb
$(eval $(call flow-stamp,postroute3))
$(FLOW_BUILD)/postroute3/postroute3.odb: $(FLOW_STAMPS)/postroute3.stamp
	$(call flow-run,FLOW_POSTROUTE_INPUT=postroute2 FLOW_POSTROUTE_OUTPUT=postroute3 FLOW_EXTRACT_CORNER=slow \
	  $(FLOW_OPENROAD) -log $(FLOW_BUILD)/postroute3_extract_slow.log flow/tcl/postroute_extract.tcl && \
	  FLOW_POSTROUTE_INPUT=postroute2 FLOW_POSTROUTE_OUTPUT=postroute3 FLOW_EXTRACT_CORNER=fast \
	  $(FLOW_OPENROAD) -log $(FLOW_BUILD)/postroute3_extract_fast.log flow/tcl/postroute_extract.tcl && \
	  FLOW_POSTROUTE_INPUT=postroute2 FLOW_POSTROUTE_OUTPUT=postroute3 \
	  FLOW_POSTROUTE_ITERATIONS=$(FLOW_POSTROUTE_ITERATIONS) FLOW_POSTROUTE_ROUNDS=$(FLOW_POSTROUTE_ROUNDS) \
	  FLOW_POSTROUTE_ANTENNA_ROUNDS=$(FLOW_POSTROUTE_ANTENNA_ROUNDS) openroad -no_init -no_splash -exit -threads $(FLOW_ROUTE_THREADS) \
	  -log $(FLOW_BUILD)/postroute3.log flow/tcl/postroute.tcl)

FLOW_FINAL := $(FLOW_BUILD)/final
FLOW_INPUTS_final = flow/tcl/final.tcl $(FLOW_HOME)/platforms/sky130hd/rcx_patterns.rules $(FLOW_STAGE_INPUTS) \
	FLOW_THREADS=$(FLOW_THREADS) $(FLOW_BUILD)/postroute3/postroute3.odb
$(eval $(call flow-stamp,final))
$(FLOW_FINAL)/mer.odb: $(FLOW_STAMPS)/final.stamp
	$(call flow-run,$(FLOW_OPENROAD) -log $(FLOW_BUILD)/final.log flow/tcl/final.tcl)

$(FLOW_FINAL)/mer.def $(FLOW_FINAL)/mer.spef $(FLOW_FINAL)/mer.v: $(FLOW_FINAL)/mer.odb ;

flow-cts: $(FLOW_BUILD)/cts/cts.odb
flow-groute: $(FLOW_BUILD)/groute/groute.odb
flow-guides: $(FLOW_BUILD)/guides/guides.odb
flow-droute: $(FLOW_BUILD)/droute/droute.odb
flow-postroute: $(FLOW_BUILD)/postroute/postroute.odb
flow-postroute2: $(FLOW_BUILD)/postroute2/postroute2.odb
flow-postroute3: $(FLOW_BUILD)/postroute3/postroute3.odb
flow-final: $(FLOW_FINAL)/mer.odb
flow-floorplan: $(FLOW_BUILD)/taps/taps.odb
flow-place: $(FLOW_BUILD)/place/place.odb
flow-repair: $(FLOW_BUILD)/repair/repair.odb
flow-route: $(FLOW_BUILD)/groute/groute.odb

# GDS
# KLayout finds the LEF files relative to the DEF's folder, so the technology
# file is written for that folder. A GDS streamed with another folder's
# technology file loses its vias with only a warning.
FLOW_PLATFORM := $(FLOW_HOME)/platforms/sky130hd
FLOW_LEFS := $(FLOW_PLATFORM)/lef/sky130_fd_sc_hd.tlef $(FLOW_PLATFORM)/lef/sky130_fd_sc_hd_merged.lef \
	$(foreach ram,$(FLOW_SRAMS),$(FLOW_VIEWS)/$(ram).lef)
FLOW_GDS_CELLS := $(FLOW_PLATFORM)/gds/sky130_fd_sc_hd.gds $(foreach ram,$(FLOW_SRAMS),$(SRAM_VIEWS)/gds/$(ram).gds)

$(FLOW_FINAL)/mer.lyt: $(FLOW_FINAL)/mer.def | flow-views
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_PLATFORM)/sky130hd.lyt \
	  --output $@ --lef-files $(FLOW_LEFS) --reference-dir $(FLOW_FINAL)

# Stop on any cell without a layout and on any LEF file that was not found.
FLOW_INPUTS_gds = $(FLOW_FINAL)/mer.def $(FLOW_FINAL)/mer.lyt $(FLOW_LEFS) $(FLOW_GDS_CELLS) \
	$(FLOW_HOME)/util/def2stream.py @klayout
$(eval $(call flow-stamp,gds))
$(FLOW_FINAL)/mer.gds: $(FLOW_STAMPS)/gds.stamp
	klayout -zz -rd design_name=mer_top -rd in_def=$(FLOW_FINAL)/mer.def \
	  -rd in_files="$(FLOW_GDS_CELLS)" -rd seal_file= -rd layer_map= \
	  -rd out_file=$(@:.gds=.part.gds) -rd tech_file=$(FLOW_FINAL)/mer.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py > $(FLOW_BUILD)/gds.log 2>&1 || { cat $(FLOW_BUILD)/gds.log; exit 1; }
	cat $(FLOW_BUILD)/gds.log
	! grep -i -E "error|not found|cannot open|no such file" $(FLOW_BUILD)/gds.log
	mv $(@:.gds=.part.gds) $@

flow-gds: $(FLOW_FINAL)/mer.gds

flow-all: flow-synth flow-gds

# Checks
FLOW_CHECK := openroad -no_init -no_splash -exit -threads 4

flow-constraints: $(FLOW_BUILD)/place/place.odb
	MER_MODE=func MER_CHECK_DB=$< $(FLOW_CHECK) -log $(FLOW_BUILD)/constraints_func.log flow/tcl/check_constraints.tcl
	MER_MODE=shift MER_CHECK_DB=$< $(FLOW_CHECK) -log $(FLOW_BUILD)/constraints_shift.log flow/tcl/check_constraints.tcl

# Show that the constraint check fails on an output without output delay
flow-constraints-fails: $(FLOW_BUILD)/place/place.odb
	@mkdir -p $(FLOW_BUILD)/bad
	grep -v 'get_ports gnt_ready\]$$' flow/sdc/mer.sdc > $(FLOW_BUILD)/bad/mer_no_gnt_ready.sdc
	@if cmp -s flow/sdc/mer.sdc $(FLOW_BUILD)/bad/mer_no_gnt_ready.sdc; then \
	  echo "no output delay of gnt_ready removed"; exit 1; \
	fi
	if MER_MODE=func MER_CHECK_DB=$< MER_SDC=$(FLOW_BUILD)/bad/mer_no_gnt_ready.sdc \
	    $(FLOW_CHECK) -log $(FLOW_BUILD)/constraints_bad.log flow/tcl/check_constraints.tcl; then \
	  echo "check_constraints passed an SDC without the output delay of gnt_ready"; exit 1; \
	fi
	@grep -q '^open port gnt_ready' $(FLOW_BUILD)/constraints_bad.log || \
	  { echo "check_constraints failed without naming gnt_ready"; exit 1; }
	@echo "check_constraints failed on the SDC without the output delay of gnt_ready, as it must"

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
	$(MAKE) flow-constraints-fails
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
