# Reference model targets

PYTHON ?= python3

# Run the model self-tests
.PHONY: model-test
model-test:
	$(PYTHON) model/test_model.py

# Regenerate the bench vectors and the RTL tables
.PHONY: cases
cases:
	$(PYTHON) model/gen_rtl_tables.py
	$(PYTHON) model/gen_cases.py
