# CI groups

# Each group is one make that .ci/run starts beside the others, once the groups that it waits for have passed.
# make test runs every group in this order, one at a time.

# Files that several groups read, built before those groups start, the patched copies among them
CI_SHARED := $(DONT_USE_TCL) $(VIEWS_DIR)/done $(SYNTH_DIR)/kse_partition/files.txt $(SYNTH_DIR)/assens_kse/files.txt \
  $(ECO1_DIR)/assens_kse_eco1.json $(GRADE_DESIGNS) $(ECO2_DESIGN) $(ROWS2_DESIGNS) $(ONEBUFFER_DESIGN)

# Model, cell list, unit benches, reset, bench script, source dates, the short-tail case, the CI entry itself and
# its groups
CI_CHECKS := model-test cells-test unit reset-x reset-x-test run-bench-test keep-dates-test empty-rows-test \
  tail771-check tail771-check-test ci-run-test ci-groups-check ci-groups-check-test

# Product synthesis, the partition through its timing views and the top through placement
CI_FLOW_PLACE := flow-place $(foreach corner,$(FLOW_CORNERS),$(PARTITION_DIR)/kse_partition_$(corner).lib)

# Checks on the placed levels, the scan chains, the bump map and sign-off's early checks
CI_FLOW_CHECKS := flow-scan placed-check placed-check-test placed-equivalence placed-cells flow-check flow-check-test \
  flow-check-scan flow-check-scan-test bumps-check ir-sources-check ir-sources-test early eco-test

# Timing exceptions, which need the top's back end
CI_FLOW_TOP := exceptions exceptions-test

# Function of ECO 1, of both 1.2 GHz grade levels and of ECO 2, then the grade's partition placed with its spares
CI_GRADE_FUNCTION := eco1-function grade-function eco2-function
CI_GRADE_PLACE := grade-place grade-placed-check grade-equivalence-partition grade-equivalence-placed grade-early \
  spare-check-placed spare-check-test

# Two-row derivative: cases, function, partition views and outlines, then the top placed on the product's pins
CI_ROWS2 := rows2-cases-check rows2-function-top rows2-partition-views $(ROWS2_SYNTH_DIR)/assens_kse/synth.v \
  rows2-outline-check rows2-outline-test
CI_ROWS2_TOP := rows2-early rows2-bumps-check rows2-ir-sources-check

# One-buffer derivative, whose own list stays in its rules
CI_ONEBUFFER := onebuffer-ci

# Bite checks of each patched bench, with their tests
CI_ECO1_BITE := eco1-bench-bite eco1-bench-bite-test
CI_ECO2_BITE := eco2-bench-bite eco2-bench-bite-test
CI_ROWS2_BITE := rows2-bench-bite rows2-bench-bite-test
CI_ONEBUFFER_BITE := onebuffer-bench-bite onebuffer-bench-bite-test

CI_GROUPS := shared checks function-kse_partition function-assens_kse flow-place flow-checks flow-top grade-function \
  grade-place rows2 rows2-top onebuffer eco1-bite eco2-bite rows2-bite onebuffer-bite

.PHONY: $(addprefix ci-,$(CI_GROUPS)) ci-run-test ci-groups-check ci-groups-check-test
ci-shared: $(CI_SHARED)
ci-checks: $(CI_CHECKS)
ci-function-kse_partition: function-kse_partition
ci-function-assens_kse: function-assens_kse
ci-flow-place: $(CI_FLOW_PLACE)
ci-flow-checks: $(CI_FLOW_CHECKS)
ci-flow-top: $(CI_FLOW_TOP)
ci-grade-function: $(CI_GRADE_FUNCTION)
ci-grade-place: $(CI_GRADE_PLACE)
ci-rows2: $(CI_ROWS2)
ci-rows2-top: $(CI_ROWS2_TOP)
ci-onebuffer: $(CI_ONEBUFFER)
ci-eco1-bite: $(CI_ECO1_BITE)
ci-eco2-bite: $(CI_ECO2_BITE)
ci-rows2-bite: $(CI_ROWS2_BITE)
ci-onebuffer-bite: $(CI_ONEBUFFER_BITE)

# Run .ci/run on a stand-in make that passes every group, on fewer processors, and fails one group and the shared one
ci-run-test:
	bash tests/ci_run_test.sh build/verify/ci_run_test

# Every target of make test in exactly one group, and every group in the table of .ci/run
ci-groups-check:
	$(PYTHON) scripts/check_ci_groups.py

# Leave a target out of its group, put one in two groups, give make test a target and an aggregate of no group,
# drop a group from the CI entry and a column from one of its rows, break the make files, and expect the check to
# fail on each
ci-groups-check-test:
	bash tests/ci_groups_test.sh build/verify/ci_groups_test
