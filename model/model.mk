# Reference model targets, included from the top Makefile

PYTHON ?= python3
MODEL_CASES := tests/cases
MODEL_BUILD := build/model

.PHONY: cases model-check

cases:
	$(PYTHON) model/gen_cases.py --out $(MODEL_CASES)

# The cases are regenerated into the build folder and must match the checked-in copy
model-check:
	$(PYTHON) model/check_bank_map.py
	$(PYTHON) model/groundsel_model.py
	rm -rf $(MODEL_BUILD)/cases
	mkdir -p $(MODEL_BUILD)
	$(PYTHON) model/gen_cases.py --quiet --out $(MODEL_BUILD)/cases
	diff -r $(MODEL_CASES) $(MODEL_BUILD)/cases
	$(PYTHON) model/stats.py --dir $(MODEL_CASES)
