# Assens-KSE build

SHELL := /bin/bash
.DEFAULT_GOAL := help
LEVELS := kse_partition assens_kse

# Give unchanged sources back their recorded dates, so that a checkout laid anew over a kept build redoes only
# the stages whose inputs changed
KEEP_DATES := $(shell python3 scripts/keep_dates.py)
$(if $(KEEP_DATES),$(info $(KEEP_DATES)))

include tools/tools.mk
include tools/verify.mk
include tools/timing.mk
-include flow/flow.mk
-include flow/handoff.mk
-include eco/eco.mk
-include flow/grade_1200/grade.mk
-include flow/eco1/eco1.mk
-include eco/eco2.mk
-include eco/eco2_checks.mk
-include eco/eco2_bench.mk
-include derivatives/rows2.mk
-include flow/rows2/rows2.mk
-include derivatives/onebuffer.mk
-include derivatives/onebuffer_bench.mk
-include flow/onebuffer/onebuffer.mk
-include flow/onebuffer/checks.mk
-include flow/onebuffer/handoff.mk
-include flow/release_sums.mk
-include tests/tail771.mk
include ci.mk

.PHONY: help cases model-test cells-test bench function early test signoff

help:
	@echo "make test       checks that CI runs"
	@echo "make cases      regenerate tests/cases from the reference model"
	@echo "make synth      synthesize both levels"
	@echo "make flow-place floorplan and place both levels"
	@echo "make signoff    full sign-off of every level"

# Reference model and its cases
cases:
	$(PYTHON) model/gen_cases.py --jobs 4

model-test:
	$(PYTHON) model/test_model.py

# Approved cell list
cells-test:
	bash scripts/test_cell_list.sh

# Source date record, written by several makes at once
.PHONY: keep-dates-test
keep-dates-test:
	$(PYTHON) scripts/keep_dates_test.py --work build/keep_dates_test

# Testbench built and run in Verilator, as sign-off runs it, every run
# BENCH_ARGS=--simulator runs it on the four-state simulator of tools/ instead.
BENCH_ARGS ?=

bench:
	SIMULATOR='$(SIM_RUN)' RANDOM_START='$(RESET_X_RANDOM_START)' bash tests/run_bench.sh $(BENCH_ARGS)

# Sign-off's function checks, coverage and mutants on the RTL, one level at a time
# Run the mutants on eight cores, since each core simulates a mutant of its own: the partition's take 155 s on
# eight against 208 s on four.
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
FUNCTION_CORES ?= 8

FUNCTION_LEVELS := $(addprefix function-,$(LEVELS))
.PHONY: $(FUNCTION_LEVELS)

function: $(FUNCTION_LEVELS)

$(FUNCTION_LEVELS): function-%:
	signoff run signoff/$*.toml --only $(FUNCTION_CHECKS) -j $(FUNCTION_CORES) --out build/signoff/$*.function

# Partition unit benches
unit:
	SIMULATOR='$(SIM_RUN)' bash tests/unit/run.sh

# Checks on the placed partition: constraints, macros, supplies, then equivalence
PLACED_ENV := PNR='$(PNR)' PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=4 \
  ADDITIONAL_LEFS=$(PLATFORM_DIR)/lef/fakeregfile_128x64.lef ADDITIONAL_LIBS=$(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

build/ci/kse_partition/placed.v: build/flow/kse_partition/place.odb constraints/kse_partition.func.sdc scripts/check_placed.tcl scripts/check_placed.sh
	$(PLACED_ENV) bash scripts/check_placed.sh $< constraints/kse_partition.func.sdc $@

.PHONY: placed-check placed-check-test placed-equivalence placed-cells
placed-check: build/ci/kse_partition/placed.v

placed-check-test: build/flow/kse_partition/place.odb
	$(PLACED_ENV) bash scripts/test_check_placed.sh $< constraints/kse_partition.func.sdc build/ci/test_placed

placed-equivalence: equivalence-placed

placed-cells: build/ci/kse_partition/placed.v
	$(PYTHON) scripts/cell_list.py report $< --level kse_partition --macro fakeregfile_128x64 --no-spares spare_ \
	  --lef $(FLOW_CELL_LEFS) $(FLOW_LEFS_kse_partition)

# Sign-off's early checks on each placed level
early: build/flow/kse_partition/place.def build/flow/assens_kse/place.def \
    $(foreach corner,SS TT FF,build/flow/kse_partition/kse_partition_$(corner).lib)
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --early build/flow/$$level/place.def --out build/signoff/$$level.early || exit 1; \
	done

# Everything that CI runs, group by group (ci.mk), and the lists of the grade and the two-row derivative, which
# the groups must hold between them
test: $(addprefix ci-,$(CI_GROUPS)) grade-ci rows2-ci
	@echo "test: all checks passed"

# Own checks: scan shift, reset in four states, power estimate, bench script
.PHONY: scan-shift scan-shift-test reset-x reset-x-test power-estimate power-estimate-test run-bench-test
PARTITION_FINAL := build/flow/kse_partition/final.v build/flow/kse_partition/chains.txt
PARTITION_SPEF := $(foreach corner,TT SS,build/flow/kse_partition/kse_partition_$(corner).spef)

scan-shift: scan-shift-kse_partition scan-shift-assens_kse

scan-shift-assens_kse: $(PARTITION_FINAL)

scan-shift-kse_partition scan-shift-assens_kse: scan-shift-%: build/flow/%/final.v build/flow/%/chains.txt
	PLATFORM_DIR=$(PLATFORM_DIR) bash scripts/scan_shift.sh $* --settings flow/$*/setup.tcl \
	  --partition-settings flow/kse_partition/setup.tcl

scan-shift-test: $(PARTITION_FINAL) build/flow/assens_kse/final.v build/flow/assens_kse/chains.txt
	PLATFORM_DIR=$(PLATFORM_DIR) bash scripts/scan_shift_test.sh

reset-x:
	$(RESET_X_ENV) bash scripts/check_reset_x.sh

reset-x-test:
	$(RESET_X_ENV) bash scripts/check_reset_x_test.sh

power-estimate: $(PARTITION_FINAL) $(PARTITION_SPEF)
	$(POWER_ENV) PLATFORM_DIR=$(PLATFORM_DIR) bash scripts/power_estimate.sh

power-estimate-test: $(PARTITION_FINAL) $(PARTITION_SPEF)
	$(POWER_ENV) PLATFORM_DIR=$(PLATFORM_DIR) bash scripts/power_estimate_test.sh

# Bench script on a fake simulator and on a bench that does not compile, and on two older copies that hid errors
run-bench-test:
	bash tests/run_bench_test.sh

# Timing exceptions by endpoint, each classed as a crossing register, in the router's timer
EXCEPTIONS_ENV := PNR='$(PNR)' PLATFORM_DIR=$(PLATFORM_DIR) PYTHON=$(PYTHON) TIMING_THREADS=4
EXCEPTIONS_INPUTS := $(foreach level,$(LEVELS),build/flow/$(level)/final.v build/flow/$(level)/$(level)_SS.spef) \
  build/flow/kse_partition/kse_partition_SS.lib build/flow/kse_partition/kse_partition.lef

.PHONY: exceptions exceptions-test
exceptions: $(EXCEPTIONS_INPUTS)
	$(EXCEPTIONS_ENV) bash scripts/exceptions.sh

exceptions-test: $(EXCEPTIONS_INPUTS)
	$(EXCEPTIONS_ENV) bash scripts/exceptions_test.sh

# Layout figures of each final level: utilization, aspect and channels, then the cell list and SLVT share
.PHONY: layout-check final-cells
layout-check: $(PARTITION_DIR)/final.def $(PARTITION_DIR)/floorplan.def $(TOP_DIR)/final.def
	$(PYTHON) scripts/check_floorplan.py kse_partition $(PARTITION_DIR)/final.def --final \
	  --floorplan $(PARTITION_DIR)/floorplan.def \
	  --settings flow/kse_partition/setup.tcl --lef $(FLOW_CELL_LEFS) $(FLOW_LEFS_kse_partition)
	$(PYTHON) scripts/check_floorplan.py assens_kse $(TOP_DIR)/final.def --final \
	  --settings flow/assens_kse/setup.tcl --lef $(FLOW_CELL_LEFS) $(FLOW_LEFS_assens_kse)

final-cells: $(PARTITION_DIR)/final.v $(TOP_DIR)/final.v
	$(PYTHON) scripts/cell_list.py report $(PARTITION_DIR)/final.v --level kse_partition --macro fakeregfile_128x64 \
	  --no-spares spare_ --lef $(FLOW_CELL_LEFS) $(FLOW_LEFS_kse_partition)
	$(PYTHON) scripts/cell_list.py report $(TOP_DIR)/final.v --level assens_kse --macro fakeram7_2048x39 \
	  --macro kse_partition --no-spares spare_ --lef $(FLOW_CELL_LEFS) $(FLOW_LEFS_assens_kse)

# Rows that hold fill and taps alone at the north and south of the final partition
.PHONY: empty-rows empty-rows-test
empty-rows: $(PARTITION_DIR)/final.def
	$(PYTHON) scripts/empty_rows.py $< --macro fakeregfile_128x64

empty-rows-test:
	$(PYTHON) scripts/empty_rows_test.py --work build/verify/empty_rows_test

# Full sign-off: every level from the sources to GDS, partition first, then the own checks and the hand-off set's
# read-back, which compares with the sign-off runs
OWN_CHECKS := scan-shift reset-x layout-check final-cells flow-check-scan flow-check-top-scan flat-timing digit-skew \
  power-estimate exceptions clock-tree clock-tree-test handoff-check bumps-check grade-flow-bumps-check ir-sources-check \
  ir-sources-test

SIGNOFF_ARGS ?=

.PHONY: signoff
SIGNOFF_PARTITIONS := $(filter kse_partition_%,$(ROWS2_CONFIGS)) kse_partition $(filter kse_partition_%,$(GRADE_CONFIGS))
SIGNOFF_TOPS := $(ONEBUFFER_CONFIG) $(filter assens_kse_%,$(ROWS2_CONFIGS)) assens_kse assens_kse_eco1 \
  $(filter assens_kse_%,$(GRADE_CONFIGS)) $(ECO2_CONFIG)
SIGNOFF_PARALLEL ?= 2

# Levels whose run takes the release bars, as a release names them
SIGNOFF_RELEASE_LEVELS ?=

# Both grades, ECO 1, ECO 2 and both derivatives, then the own checks of each, the comparison of the built databases
# with the sums of the release whose list matches these sources, when there is one, the drop-in checks, the spare checks of both base levels and
# of ECO 2's top, and the hand-off read-backs. The partitions are signed off first, since a top's run looks for its
# partition's own verdict on the same GDS. Two runs go side by side, each with its log beside its folder, the
# derivatives' first, since a release run of one takes the longest.
signoff: flow-partition flow-top eco1 grade-flow grade-designs eco2-synth eco2 $(ECO2_LAYOUT) rows2-flow $(ROWS2_DESIGNS) \
    $(ROWS2_BUILT_VIEWS) onebuffer-flow $(ONEBUFFER_DESIGN)
	status=0; \
	$(if $(RELEASE_SUMS_RELEASES),,echo "signoff: release-sums skipped, no released list matches these sources";) \
	mkdir -p build/signoff; \
	for configs in "$(SIGNOFF_PARTITIONS)" "$(SIGNOFF_TOPS)"; do \
	  printf '%s\n' $$configs | xargs -P $(SIGNOFF_PARALLEL) -I{} sh -c \
	    'case " $(SIGNOFF_RELEASE_LEVELS) " in *" {} "*) release=--release;; *) release=;; esac; \
	     signoff run signoff/{}.toml -j 4 $(SIGNOFF_ARGS) $$release > build/signoff/{}.log 2>&1; code=$$?; \
	     echo "signoff: {}: $$(tail -n 1 build/signoff/{}.log)"; exit $$code' || status=1; \
	done; \
	$(MAKE) -k $(OWN_CHECKS) $(ECO1_OWN_CHECKS) handoff-check-eco1 $(if $(RELEASE_SUMS_RELEASES),release-sums release-sums-test) \
	  $(GRADE_OWN_CHECKS) $(GRADE_SPARE_CHECKS) grade-dropin grade-dropin-test grade-handoff-check \
	  $(ECO2_OWN_CHECKS) $(ECO2_SPARE_CHECKS) eco2-handoff-test eco2-handoff-check $(ROWS2_OWN_CHECKS) \
	  $(ONEBUFFER_OWN_CHECKS) || status=1; \
	exit $$status
