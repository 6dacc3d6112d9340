# ECO of the production stepping

ECO_BUILD := build/eco
ECO_FINAL := $(ECO_BUILD)/final
ECO_BASE_DB ?= $(FLOW_FINAL)/mer.odb
ECO_PARASITICS ?= build/signoff/mer/parasitics
ECO_COMMON := eco/setup.tcl eco/mer_eco.sdc flow/tcl/setup.tcl flow/tcl/routed_repair.tcl flow/tcl/routed_route.tcl \
	flow/tcl/limit_repair.tcl flow/sdc/mer.sdc
ECO_CHECK := openroad -no_init -no_splash -exit -threads 1
ECO_PYTHON := openroad -python -no_splash -exit

# ECO_THREADS serves the repair and finishing steps, ECO_ROUTE_THREADS the
# detailed router, whose result depends on its thread count. The router stops
# by itself at zero markers. Each route runs in rounds of at most
# ECO_ROUTE_ITERATIONS iterations (ECO_ANTENNA_ITERATIONS in each of the
# ECO_ANTENNA_ROUNDS antenna rounds), and after a round that leaves markers
# the nets that they name are routed again, up to ECO_ROUTE_ROUNDS rounds.
ECO_THREADS ?= 8
ECO_ROUTE_THREADS ?= 8
ECO_ROUTE_ITERATIONS ?= 40
ECO_ROUTE_ROUNDS ?= 2
ECO_ANTENNA_ROUNDS ?= 3
ECO_ANTENNA_ITERATIONS ?= 40
ECO_OPENROAD = openroad -no_init -no_splash -exit -threads $(ECO_THREADS)
ECO_ROUTE_OPENROAD = openroad -no_init -no_splash -exit -threads $(ECO_ROUTE_THREADS)
export ECO_BUILD_DIR := $(ECO_BUILD)

.PHONY: eco eco-repair eco-route eco-antenna eco-postroute eco-signoff eco-sdc eco-sdc-fails eco-macros eco-macros-fails \
	hold-share hold-share-fails eco-clean

# Base parasitics
# The ECO times the base database with sign-off's own extraction, which the
# base sign-off run writes.
$(ECO_PARASITICS)/%.spef:
	@echo "$@ is missing: the ECO reads the parasitics of the base sign-off run"; exit 1

# Steps
# Each step reads the previous step's database and writes its own, so that a
# stopped step starts again from there.
$(ECO_BUILD)/repair/repair.odb: $(ECO_BASE_DB) $(ECO_PARASITICS)/ss_100C_1v60.spef \
	$(ECO_PARASITICS)/ff_n40C_1v95.spef eco/repair.tcl $(ECO_COMMON)
	mkdir -p $(ECO_BUILD)
	ECO_BASE_DB=$(ECO_BASE_DB) ECO_PARASITICS=$(ECO_PARASITICS) $(ECO_OPENROAD) -log $(ECO_BUILD)/repair.log eco/repair.tcl

$(ECO_BUILD)/route/route.odb: $(ECO_BUILD)/repair/repair.odb eco/route.tcl flow/tcl/routed_route.tcl
	ECO_ROUTE_ITERATIONS=$(ECO_ROUTE_ITERATIONS) ECO_ROUTE_ROUNDS=$(ECO_ROUTE_ROUNDS) $(ECO_ROUTE_OPENROAD) -log $(ECO_BUILD)/route.log eco/route.tcl

$(ECO_BUILD)/antenna/antenna.odb: $(ECO_BUILD)/route/route.odb eco/antenna.tcl flow/tcl/routed_route.tcl
	ECO_ANTENNA_ROUNDS=$(ECO_ANTENNA_ROUNDS) ECO_ANTENNA_ITERATIONS=$(ECO_ANTENNA_ITERATIONS) ECO_ROUTE_ROUNDS=$(ECO_ROUTE_ROUNDS) \
	  $(ECO_ROUTE_OPENROAD) -log $(ECO_BUILD)/antenna.log eco/antenna.tcl

# Second pass, on the first pass's extracted route
$(ECO_BUILD)/postroute/antenna.%.spef: $(ECO_BUILD)/antenna/antenna.odb eco/postroute_extract.tcl flow/tcl/extract_corner.tcl
	ECO_EXTRACT_CORNER=$* $(ECO_OPENROAD) -log $(ECO_BUILD)/postroute_extract_$*.log eco/postroute_extract.tcl

$(ECO_BUILD)/postroute/postroute.odb: $(ECO_BUILD)/postroute/antenna.slow.spef $(ECO_BUILD)/postroute/antenna.fast.spef \
	eco/postroute.tcl $(ECO_COMMON) \
	flow/tcl/routed_route.tcl
	ECO_ROUTE_ITERATIONS=$(ECO_ROUTE_ITERATIONS) ECO_ROUTE_ROUNDS=$(ECO_ROUTE_ROUNDS) \
	ECO_ANTENNA_ROUNDS=$(ECO_ANTENNA_ROUNDS) ECO_ANTENNA_ITERATIONS=$(ECO_ANTENNA_ITERATIONS) \
	  $(ECO_ROUTE_OPENROAD) -log $(ECO_BUILD)/postroute.log eco/postroute.tcl

$(ECO_FINAL)/mer_eco.odb: $(ECO_BUILD)/postroute/postroute.odb eco/final.tcl
	$(ECO_OPENROAD) -log $(ECO_BUILD)/final.log eco/final.tcl

$(ECO_FINAL)/mer_eco.def $(ECO_FINAL)/mer_eco.v: $(ECO_FINAL)/mer_eco.odb ;

# GDS, by the flow's method
$(ECO_FINAL)/mer_eco.lyt: $(ECO_FINAL)/mer_eco.def | flow-views
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_PLATFORM)/sky130hd.lyt \
	  --output $@ --lef-files $(FLOW_LEFS) --reference-dir $(ECO_FINAL)

$(ECO_FINAL)/mer_eco.gds: $(ECO_FINAL)/mer_eco.def $(ECO_FINAL)/mer_eco.lyt
	klayout -zz -rd design_name=mer_top -rd in_def=$(ECO_FINAL)/mer_eco.def \
	  -rd in_files="$(FLOW_GDS_CELLS)" -rd seal_file= -rd layer_map= \
	  -rd out_file=$(@:.gds=.part.gds) -rd tech_file=$(ECO_FINAL)/mer_eco.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py > $(ECO_BUILD)/gds.log 2>&1 || { cat $(ECO_BUILD)/gds.log; exit 1; }
	cat $(ECO_BUILD)/gds.log
	! grep -i -E "error|not found|cannot open|no such file" $(ECO_BUILD)/gds.log
	mv $(@:.gds=.part.gds) $@

eco-repair: $(ECO_BUILD)/repair/repair.odb
eco-route: $(ECO_BUILD)/route/route.odb
eco-antenna: $(ECO_BUILD)/antenna/antenna.odb
eco-postroute: $(ECO_BUILD)/postroute/postroute.odb
eco: $(ECO_FINAL)/mer_eco.odb $(ECO_FINAL)/mer_eco.gds

# Sign-off of the eco variant
# The checks below read the ECO database without making it, so that a failed
# ECO build is not started again by each of them, and fails them instead.
eco-signoff:
	signoff run $(SIGNOFF_CONFIG) -D variant=eco -j $(THREADS) --record --out build/signoff/mer-eco

# Constraints
# Sign-off holds the SDC to the limits file's 40 ps and 1.5 ns only, so this
# check reads the ECO's SDC in each mode and wants 60 ps on every clock and a
# 1.0 ns design limit.
define eco_sdc_check
( status=0; for mode in func shift; do \
    MER_MODE=$$mode MER_CHECK_DB=$(ECO_BASE_DB) MER_CHECK_SDC=$(1) $(ECO_CHECK) eco/check_sdc.tcl || status=1; \
  done; exit $$status ) > $(2) 2>&1
endef

eco-sdc:
	mkdir -p $(ECO_BUILD)/checks
	$(call eco_sdc_check,eco/mer_eco.sdc,$(ECO_BUILD)/checks/sdc.log) || { cat $(ECO_BUILD)/checks/sdc.log; exit 1; }
	grep -E '^(ok  |FAIL)' $(ECO_BUILD)/checks/sdc.log

# Show that the check fails on the base SDC
eco-sdc-fails:
	mkdir -p $(ECO_BUILD)/checks
	if $(call eco_sdc_check,flow/sdc/mer.sdc,$(ECO_BUILD)/checks/sdc_base.log); then \
	  echo "check_sdc passed the base SDC"; exit 1; \
	fi
	grep -E '^(ok  |FAIL)' $(ECO_BUILD)/checks/sdc_base.log
	test "$$(grep -c '^FAIL .* hold uncertainty 0.0400 ns' $(ECO_BUILD)/checks/sdc_base.log)" -eq 6
	test "$$(grep -c '^FAIL .* design transition limit 1.5000 ns' $(ECO_BUILD)/checks/sdc_base.log)" -eq 2
	echo "check_sdc failed on the base SDC, as it must"

# Frozen macros
ECO_BAD_MACRO_DB := $(ECO_BUILD)/bad/macro_moved.odb

eco-macros:
	$(ECO_PYTHON) eco/check_macros.py $(ECO_BASE_DB) $(ECO_FINAL)/mer_eco.odb

$(ECO_BAD_MACRO_DB): $(ECO_BASE_DB) eco/make_bad_macros.py
	mkdir -p $(@D)
	$(ECO_PYTHON) eco/make_bad_macros.py $(ECO_BASE_DB) $@

# Show that the check fails on a base database with one SRAM moved
eco-macros-fails: $(ECO_BAD_MACRO_DB)
	if $(ECO_PYTHON) eco/check_macros.py $(ECO_BASE_DB) $(ECO_BAD_MACRO_DB) > $(ECO_BUILD)/bad/macros.log 2>&1; then \
	  cat $(ECO_BUILD)/bad/macros.log; echo "check_macros passed a moved SRAM"; exit 1; \
	fi
	cat $(ECO_BUILD)/bad/macros.log
	test "$$(grep -c '^FAIL' $(ECO_BUILD)/bad/macros.log)" -eq 1
	echo "check_macros failed on a moved SRAM, as it must"

# Hold-buffer share
ECO_BAD_HOLD_DB := $(ECO_BUILD)/bad/hold_share.odb

hold-share:
	$(ECO_PYTHON) scripts/hold_share.py $(ECO_BASE_DB) $(ECO_FINAL)/mer_eco.odb

$(ECO_BAD_HOLD_DB): $(ECO_BASE_DB) scripts/make_bad_hold_share.py
	mkdir -p $(@D)
	$(ECO_PYTHON) scripts/make_bad_hold_share.py $(ECO_BASE_DB) $@

# Show that the script fails on a database with hold buffers over 8%
hold-share-fails: $(ECO_BAD_HOLD_DB)
	if $(ECO_PYTHON) scripts/hold_share.py $(ECO_BASE_DB) $(ECO_BAD_HOLD_DB) > $(ECO_BUILD)/bad/hold_share.log 2>&1; then \
	  cat $(ECO_BUILD)/bad/hold_share.log; echo "hold_share passed hold buffers over 8%"; exit 1; \
	fi
	cat $(ECO_BUILD)/bad/hold_share.log
	grep -q '^FAIL hold buffers' $(ECO_BUILD)/bad/hold_share.log
	echo "hold_share failed on hold buffers over 8%, as it must"

eco-clean:
	rm -rf $(ECO_BUILD)
