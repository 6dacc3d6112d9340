# Four-state reset simulation

FOUR_STATE_BUILD := build/four_state
FOUR_STATE_DB ?= $(firstword $(wildcard $(FLOW_BUILD)/final/mer.odb) $(FLOW_BUILD)/repair/repair.odb)
FOUR_STATE_BAD_DB := $(FOUR_STATE_BUILD)/bad/hresp_no_reset.odb

.PHONY: four-state four-state-fails

four-state: $(FOUR_STATE_DB)
	THREADS=$(THREADS) bash scripts/four_state.sh $(FOUR_STATE_DB) $(FOUR_STATE_BUILD)/run

# Show that the simulation fails when ahb_hresp comes from a flop without reset
four-state-fails: $(FOUR_STATE_DB)
	MER_FOUR_STATE_DB=$(FOUR_STATE_DB) MER_BAD_DB=$(FOUR_STATE_BAD_DB) \
	  openroad -no_init -no_splash -exit -threads $(THREADS) scripts/make_bad_four_state.tcl
	if THREADS=$(THREADS) bash scripts/four_state.sh $(FOUR_STATE_BAD_DB) $(FOUR_STATE_BUILD)/bad_run; then \
	  echo "four_state passed ahb_hresp from a flop without reset"; exit 1; \
	fi
	grep -q '^FAIL ahb_hresp is x' $(FOUR_STATE_BUILD)/bad_run/run.log
	echo "four_state failed on ahb_hresp from a flop without reset, as it must"
