# HARMONICA-MER build

SHELL := /bin/bash
.DEFAULT_GOAL := ci
export TMPDIR ?= /tmp

SIGNOFF_CONFIG := signoff/mer.toml
THREADS ?= 8

include model/model.mk
include flow/flow.mk
-include tests/lane/lane.mk
-include tests/phase/phase.mk
-include tests/grant/grant.mk
-include tests/fabric/fabric.mk
-include tests/scan/scan.mk
-include tests/four_state/four_state.mk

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
