# Flat timing, the digit skew and the clock trees, in laypnr's timer and in sign-off's

TIMING_DIR ?= build/timing
TIMING_FLOW_DIR ?= build/flow
TIMING_ENV = PNR='$(PNR)' STA='$(HANDOFF_STA)' PLATFORM_DIR=$(PLATFORM_DIR) TIMING_THREADS=4 FLOW_DIR=$(TIMING_FLOW_DIR) \
  SEQUENTIAL_LIBERTY_DIR=$(CURDIR)/build/handoff_liberty
TIMING_INPUTS := $(foreach level,kse_partition assens_kse,$(TIMING_FLOW_DIR)/$(level)/final.v \
  $(foreach corner,SS FF,$(TIMING_FLOW_DIR)/$(level)/$(level)_$(corner).spef))

.PHONY: flat-timing flat-timing-test digit-skew digit-skew-test clock-tree clock-tree-test

# One session a mode and corner, each reading both netlists and every copy's parasitics
flat-timing: $(TIMING_INPUTS)
	$(MAKE) handoff-liberty
	$(TIMING_ENV) bash scripts/flat_timing.sh flat --flow-dir $(TIMING_FLOW_DIR) --out $(TIMING_DIR)/flat

flat-timing-test: $(TIMING_INPUTS)
	$(MAKE) handoff-liberty
	$(TIMING_ENV) bash scripts/flat_timing_test.sh

digit-skew: $(TIMING_INPUTS)
	$(MAKE) handoff-liberty
	$(TIMING_ENV) bash scripts/flat_timing.sh skew --flow-dir $(TIMING_FLOW_DIR) --out $(TIMING_DIR)/skew

digit-skew-test: $(TIMING_INPUTS)
	$(MAKE) handoff-liberty
	$(TIMING_ENV) bash scripts/digit_skew_test.sh

# Clock trees of both final layouts at SS and FF, judged against the aims in each level's setup
CLOCK_TREE_INPUTS := $(foreach level,kse_partition assens_kse,$(TIMING_FLOW_DIR)/$(level)/final.odb flow/$(level)/setup.tcl \
  $(foreach corner,SS FF,$(TIMING_FLOW_DIR)/$(level)/$(level)_$(corner).spef)) \
  $(foreach corner,SS FF,$(TIMING_FLOW_DIR)/kse_partition/kse_partition_$(corner).lib)

clock-tree: $(CLOCK_TREE_INPUTS)
	$(TIMING_ENV) PYTHON=$(PYTHON) bash scripts/clock_tree.sh --flow-dir $(TIMING_FLOW_DIR) --out build/clock_tree

clock-tree-test: $(CLOCK_TREE_INPUTS)
	$(TIMING_ENV) PYTHON=$(PYTHON) bash scripts/clock_tree_test.sh
