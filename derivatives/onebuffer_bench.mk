# One-buffer derivative's cases and bench bite check

# Cases at G = 4, written by the patched copy's model into a folder of their own
ONEBUFFER_GROUP_ROWS := 4
ONEBUFFER_CASES := tests/cases/$(ONEBUFFER)
ONEBUFFER_CASES_BUILT := $(ONEBUFFER_DIR)/cases
ONEBUFFER_GENERATE := $(PYTHON) $(ONEBUFFER_SRC)/model/gen_cases.py --group-rows $(ONEBUFFER_GROUP_ROWS) --jobs 4

.PHONY: onebuffer-cases onebuffer-cases-check onebuffer-cases-check-test
onebuffer-cases: $(ONEBUFFER_COPY)
	$(ONEBUFFER_GENERATE) --output $(ONEBUFFER_CASES)

$(ONEBUFFER_CASES_BUILT)/ecc_test.hex: $(ONEBUFFER_COPY)
	rm -rf $(ONEBUFFER_CASES_BUILT)
	$(ONEBUFFER_GENERATE) --output $(ONEBUFFER_CASES_BUILT)

# Compare the committed cases with those just generated, file by file
onebuffer_compare_cases = diff -r -q -x README.rst $(1) $(2) \
  && echo "ONEBUFFER CASES PASS: $(1) is what the model writes" \
  || { echo "ONEBUFFER CASES FAIL: $(1) differs from the model's cases in $(2)"; exit 1; }

onebuffer-cases-check: $(ONEBUFFER_CASES_BUILT)/ecc_test.hex
	$(call onebuffer_compare_cases,$(ONEBUFFER_CASES),$(ONEBUFFER_CASES_BUILT))

# Change one word of a copy of the generated cases, and drop one file from another, and expect the check to fail
ONEBUFFER_CASES_TEST := $(ONEBUFFER_DIR)/cases_test

onebuffer-cases-check-test: $(ONEBUFFER_CASES_BUILT)/ecc_test.hex
	rm -rf $(ONEBUFFER_CASES_TEST)
	mkdir -p $(ONEBUFFER_CASES_TEST)
	cp -r $(ONEBUFFER_CASES_BUILT) $(ONEBUFFER_CASES_TEST)/word
	sed -i '200y/0123456789abcdef/123456789abcdef0/' $(ONEBUFFER_CASES_TEST)/word/back1024/res.hex
	test "$$(diff $(ONEBUFFER_CASES_TEST)/word/back1024/res.hex $(ONEBUFFER_CASES_BUILT)/back1024/res.hex | grep -c '^>')" = 1
	if ($(call onebuffer_compare_cases,$(ONEBUFFER_CASES_TEST)/word,$(ONEBUFFER_CASES_BUILT))) \
	    > $(ONEBUFFER_CASES_TEST)/word.log 2>&1; then \
	  cat $(ONEBUFFER_CASES_TEST)/word.log; echo "ONEBUFFER CASES TEST FAIL: a changed word passed"; exit 1; \
	fi
	grep -q 'back1024/res.hex' $(ONEBUFFER_CASES_TEST)/word.log
	@echo "ONEBUFFER CASES TEST PASS: $$(grep -m 1 'differ' $(ONEBUFFER_CASES_TEST)/word.log)"
	cp -r $(ONEBUFFER_CASES_BUILT) $(ONEBUFFER_CASES_TEST)/file
	rm $(ONEBUFFER_CASES_TEST)/file/wrap1501/res_ecc.hex
	if ($(call onebuffer_compare_cases,$(ONEBUFFER_CASES_TEST)/file,$(ONEBUFFER_CASES_BUILT))) \
	    > $(ONEBUFFER_CASES_TEST)/file.log 2>&1; then \
	  cat $(ONEBUFFER_CASES_TEST)/file.log; echo "ONEBUFFER CASES TEST FAIL: a missing file passed"; exit 1; \
	fi
	grep -q 'Only in .*wrap1501: res_ecc.hex' $(ONEBUFFER_CASES_TEST)/file.log
	@echo "ONEBUFFER CASES TEST PASS: $$(grep -m 1 'Only in' $(ONEBUFFER_CASES_TEST)/file.log)"

# Patched bench against ECO 2's RTL (the patched copy with the derivative's RTL patch taken back) and against the
# mutants in derivatives/onebuffer/mutants, every run of each copy on the simulator. The bench must fail on every
# one and pass on the patched copy. The output goes to the terminal and to $(ONEBUFFER_BITE_DIR).txt, and make
# test does not run it.
ONEBUFFER_BITE_DIR := $(ONEBUFFER_DIR)/bite
ONEBUFFER_MUTANTS := $(sort $(wildcard derivatives/$(ONEBUFFER)/mutants/*.patch))

.PHONY: onebuffer-bench-bite onebuffer-bench-bite-test
onebuffer-bench-bite: $(ONEBUFFER_DESIGN)
	set -o pipefail; SIMULATOR='$(SIM_RUN)' bash eco/bench_bite.sh --label ONEBUFFER --source $(ONEBUFFER_SRC) \
	  --out $(ONEBUFFER_BITE_DIR) --reverse eco2=derivatives/$(ONEBUFFER)/rtl.patch $(ONEBUFFER_MUTANTS) \
	  | tee $(ONEBUFFER_BITE_DIR).txt

# Show the check fail on a mutant that changes nothing, the derivative's RTL patch applied a second time, a mutant
# that does not compile and a missing simulator
onebuffer-bench-bite-test: $(ONEBUFFER_DESIGN)
	SIMULATOR='$(SIM_RUN)' bash eco/bench_bite_test.sh $(ONEBUFFER_SRC) $(ONEBUFFER_DIR)/bite_test ONEBUFFER \
	  derivatives/$(ONEBUFFER)/rtl.patch
