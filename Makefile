# Assens-KSE build

SHELL := /bin/bash
.DEFAULT_GOAL := help
LEVELS := kse_partition assens_kse

include tools/tools.mk
-include flow/flow.mk

.PHONY: help cases model-test cells-test bench function early test signoff

help:
	@echo "make test       checks that CI runs"
	@echo "make cases      regenerate tests/cases from the reference model"
	@echo "make synth      synthesize both levels"
	@echo "make place      floorplan and place both levels"
	@echo "make signoff    full sign-off of every level"

# Reference model and its cases
cases:
	$(PYTHON) model/gen_cases.py --jobs 4

model-test:
	$(PYTHON) model/test_model.py

# Approved cell list
cells-test:
	bash scripts/test_cell_list.sh

# Testbench in the simulator, every run
bench:
	bash tests/run_bench.sh

# Sign-off's function checks on the RTL, one level at a time
function:
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench --out build/signoff/$$level.function || exit 1; \
	done
