# HARMONICA-MER build

SHELL := /bin/bash
.DEFAULT_GOAL := ci
export TMPDIR ?= /tmp

SIGNOFF_CONFIG := signoff/mer.toml
THREADS ?= 8

include model/model.mk
include flow/flow.mk
include eco/eco.mk
-include tests/lane/lane.mk
-include tests/phase/phase.mk
-include tests/grant/grant.mk
-include tests/fabric/fabric.mk
-include tests/scan/scan.mk
-include tests/four_state/four_state.mk
-include tests/top/top.mk

# Unit tests of the units and the model
.PHONY: unit
unit: model-test lane-test phase-test report-test grant-test fabric-test

# Sign-off checks that need only the sources
.PHONY: function
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function

# Everything CI runs on a landing
.PHONY: ci
ci: unit function flow-ci

# Supply feed points for the drop analysis, from the final database
.PHONY: signoff-sources
signoff-sources: build/flow/final/mer.odb
	MER_SOURCES_DB=$< MER_SOURCES_TOML=signoff/mer.sources.toml \
	  openroad -no_init -no_splash -exit scripts/power_sources.tcl

# Whole sign-off
# Builds the layout from the sources to GDS, then runs the sign-off command
# and the project's own scripts, then builds the ECO database from the base
# and signs off its variant. Every part runs even after a failure, and the
# target fails if any part failed.
.PHONY: signoff
signoff:
	$(MAKE) flow-all flow-views-handoff
	$(MAKE) signoff-sources
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --record --out build/signoff/mer || status=1; \
	for target in scan-shift four-state utilization; do \
	  $(MAKE) $$target || { echo "$$target failed"; status=1; }; \
	done; \
	for target in eco eco-signoff hold-share eco-macros eco-sdc; do \
	  $(MAKE) $$target || { echo "$$target failed"; status=1; }; \
	done; \
	exit $$status

# Routed layout picture, from the final GDS
.PHONY: routed-picture
routed-picture: build/flow/final/mer.gds
	klayout -zz -r scripts/routed_picture.py -rd gds=$< -rd png=doc/routed.png
