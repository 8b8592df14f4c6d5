# Two-row derivative: release 1.4's newest function at GROUP_ROWS = 2

ROWS2 := rows2
ROWS2_DIR := build/$(ROWS2)
ROWS2_SRC := $(ROWS2_DIR)/src
ROWS2_PATCHES := $(ECO2_PATCHES) $(sort $(wildcard derivatives/$(ROWS2)/*.patch))
ROWS2_DESIGNS := $(ROWS2_DIR)/kse_partition.json $(ROWS2_DIR)/assens_kse.json
ROWS2_CONFIGS := kse_partition_$(ROWS2) assens_kse_$(ROWS2)

ROWS2_COPY := $(ROWS2_DIR)/copy.done
ROWS2_CASES := tests/cases/$(ROWS2)
ROWS2_GROUP_ROWS := 2

.PHONY: rows2-source rows2-function

# Apply ECO 1's, ECO 2's and the derivative's patches to a copy of the sources
$(ROWS2_COPY): $(ROWS2_PATCHES) $(ECO1_SOURCES)
	rm -rf $(ROWS2_SRC)
	mkdir -p $(ROWS2_SRC)
	cp -r $(ECO1_TREES) $(ROWS2_SRC)/
	for patch in $(ROWS2_PATCHES); do \
	  echo "rows2: applying $$patch"; \
	  patch -d $(ROWS2_SRC) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	grep -q 'localparam int GROUP_ROWS = $(ROWS2_GROUP_ROWS);' $(ROWS2_SRC)/rtl/kse_pkg.sv
	touch $@

# Describe both levels in the copy, with every bench run on the derivative's cases. The twelve runs took 48.8 to
# 64.2 s of processor time together beside a CI run, over the product's 40 s, because every key switch has twice
# the groups. State 75 s, the largest total with about 15% to spare for a busier machine. Sign-off notes a total
# over its 40 s aim but stops no run at the stated value.
ROWS2_BENCH_SECONDS := 75

# Give the smoke run back its own case, because tail771 is made for G = 4 alone, so that the derivative keeps its
# released bench
ROWS2_CASE_SWAPS := --case tail771=smoke

rows2-source: $(ROWS2_DESIGNS)

$(ROWS2_DESIGNS) &: $(ROWS2_COPY) eco/eco1_design.py derivatives/bench_runs.py
	for level in kse_partition assens_kse; do \
	  $(PYTHON) derivatives/bench_runs.py $(ROWS2_SRC)/designs/$$level.json --case-root $(ROWS2_CASES) \
	    --seconds $(ROWS2_BENCH_SECONDS) $(ROWS2_CASE_SWAPS) || exit 1; \
	  $(PYTHON) eco/eco1_design.py $(ROWS2_SRC)/designs/$$level.json $(ROWS2_SRC) $(ROWS2_DIR)/$$level.json || exit 1; \
	done

# Cases at the derivative's G, written by the patched copy's model
ROWS2_GENERATE := $(PYTHON) $(ROWS2_SRC)/model/gen_cases.py --group-rows $(ROWS2_GROUP_ROWS) --jobs 4
ROWS2_CASES_BUILT := $(ROWS2_DIR)/cases

.PHONY: rows2-cases rows2-cases-check rows2-cases-check-test
rows2-cases: $(ROWS2_COPY)
	$(ROWS2_GENERATE) --output $(ROWS2_CASES)

$(ROWS2_CASES_BUILT)/ecc_test.hex: $(ROWS2_COPY)
	rm -rf $(ROWS2_CASES_BUILT)
	$(ROWS2_GENERATE) --output $(ROWS2_CASES_BUILT)

# Compare the committed cases with those just generated, file by file
rows2_compare_cases = diff -r -q -x README.rst $(1) $(2) \
  && echo "ROWS2 CASES PASS: $(1) is what the model writes" \
  || { echo "ROWS2 CASES FAIL: $(1) differs from the model's cases in $(2)"; exit 1; }

rows2-cases-check: $(ROWS2_CASES_BUILT)/ecc_test.hex
	$(call rows2_compare_cases,$(ROWS2_CASES),$(ROWS2_CASES_BUILT))

# Change one word of a copy of the generated cases, and drop one file from another, and expect the check to fail
ROWS2_CASES_TEST := $(ROWS2_DIR)/cases_test

rows2-cases-check-test: $(ROWS2_CASES_BUILT)/ecc_test.hex
	rm -rf $(ROWS2_CASES_TEST)
	mkdir -p $(ROWS2_CASES_TEST)
	cp -r $(ROWS2_CASES_BUILT) $(ROWS2_CASES_TEST)/word
	sed -i '200y/0123456789abcdef/123456789abcdef0/' $(ROWS2_CASES_TEST)/word/sustained/res.hex
	test "$$(diff $(ROWS2_CASES_TEST)/word/sustained/res.hex $(ROWS2_CASES_BUILT)/sustained/res.hex | grep -c '^>')" = 1
	if ($(call rows2_compare_cases,$(ROWS2_CASES_TEST)/word,$(ROWS2_CASES_BUILT))) > $(ROWS2_CASES_TEST)/word.log 2>&1; then \
	  cat $(ROWS2_CASES_TEST)/word.log; echo "ROWS2 CASES TEST FAIL: a changed word passed"; exit 1; \
	fi
	grep -q 'sustained/res.hex' $(ROWS2_CASES_TEST)/word.log
	@echo "ROWS2 CASES TEST PASS: $$(grep -m 1 'differ' $(ROWS2_CASES_TEST)/word.log)"
	cp -r $(ROWS2_CASES_BUILT) $(ROWS2_CASES_TEST)/file
	rm $(ROWS2_CASES_TEST)/file/edge/res_ecc.hex
	if ($(call rows2_compare_cases,$(ROWS2_CASES_TEST)/file,$(ROWS2_CASES_BUILT))) > $(ROWS2_CASES_TEST)/file.log 2>&1; then \
	  cat $(ROWS2_CASES_TEST)/file.log; echo "ROWS2 CASES TEST FAIL: a missing file passed"; exit 1; \
	fi
	grep -q 'Only in .*edge: res_ecc.hex' $(ROWS2_CASES_TEST)/file.log
	@echo "ROWS2 CASES TEST PASS: $$(grep -m 1 'Only in' $(ROWS2_CASES_TEST)/file.log)"

# Sign-off's lock, design and bench checks on both derivative levels
rows2-function: $(ROWS2_DESIGNS)
	for level in $(ROWS2_CONFIGS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench -j 4 --out build/signoff/$$level.function || exit 1; \
	done

# Patched bench against ECO 2's RTL (the patched copy with the derivative's RTL patch taken back) and against the
# mutants in derivatives/rows2/mutants, each of which keeps G = 2 and ID 0x4D. Every run of each copy goes on the
# simulator. The bench must fail on every one and pass on the patched copy. CI runs it in a group of its own.
ROWS2_BITE_DIR := $(ROWS2_DIR)/bite
ROWS2_MUTANTS := $(sort $(wildcard derivatives/$(ROWS2)/mutants/*.patch))

.PHONY: rows2-bench-bite rows2-bench-bite-test
rows2-bench-bite: $(ROWS2_DESIGNS)
	SIMULATOR='$(SIM_RUN)' bash eco/bench_bite.sh --label ROWS2 --source $(ROWS2_SRC) --out $(ROWS2_BITE_DIR) \
	  --reverse eco2=derivatives/$(ROWS2)/rtl.patch $(ROWS2_MUTANTS)

# Show the check fail on a mutant that changes nothing, the derivative's RTL patch applied a second time, a mutant
# that does not compile and a missing simulator
rows2-bench-bite-test: $(ROWS2_DESIGNS)
	SIMULATOR='$(SIM_RUN)' bash eco/bench_bite_test.sh $(ROWS2_SRC) $(ROWS2_DIR)/bite_test ROWS2 \
	  derivatives/$(ROWS2)/rtl.patch

# Partition power by group, the product's sign-off run beside the derivative's, from sign-off's tables alone. A
# missing table stops make here rather than at a rebuild, because no rule of this make writes one.
POWER_GROUPS_LEVELS := kse_partition kse_partition_$(ROWS2)
POWER_GROUPS_TABLES := $(foreach level,$(POWER_GROUPS_LEVELS),build/signoff/$(level)/power/instances.tsv)
POWER_GROUPS_LEFS := $(filter-out %asap7_tech_1x_201209.lef,$(FLOW_CELL_LEFS)) $(FLOW_LEFS_kse_partition)

.PHONY: power-groups power-groups-test
power-groups: $(POWER_GROUPS_TABLES)
	$(PYTHON) scripts/power_groups.py --map scripts/power_groups.map --lef $(POWER_GROUPS_LEFS) \
	  --run product build/signoff/kse_partition/power/instances.tsv signoff/kse_partition.toml \
	  --run $(ROWS2) build/signoff/kse_partition_$(ROWS2)/power/instances.tsv signoff/kse_partition_$(ROWS2).toml

$(POWER_GROUPS_TABLES):
	@echo "POWER GROUPS FAIL: $@ is missing; sign-off's power check of $(word 3,$(subst /, ,$@)) writes it"; exit 1

power-groups-test:
	$(PYTHON) scripts/power_groups_test.py --work build/verify/power_groups_test
