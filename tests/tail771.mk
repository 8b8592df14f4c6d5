# Case with a short last group

TAIL771 := tests/cases/tail771
TAIL771_DIR := build/tail771
TAIL771_BUILT := $(TAIL771_DIR)/cases/tail771
TAIL771_TEST := $(TAIL771_DIR)/test

.PHONY: tail771 tail771-check tail771-check-test

# Write the case again into the source tree
tail771:
	$(PYTHON) $(TAIL771)/generate.py --jobs 4

$(TAIL771_BUILT)/res.hex: $(TAIL771)/generate.py model/gen_cases.py model/keygen.py model/kreyvium.py model/kse_model.py
	rm -rf $(TAIL771_DIR)/cases
	$(PYTHON) $(TAIL771)/generate.py --jobs 4 --output $(TAIL771_DIR)/cases

# Compare the committed case with the one just written, file by file
tail771_compare = diff -r -q -x README.rst -x generate.py $(1) $(2) \
  && echo "TAIL771 PASS: $(1) is what the model writes" \
  || { echo "TAIL771 FAIL: $(1) differs from the model's case in $(2)"; exit 1; }

tail771-check: $(TAIL771_BUILT)/res.hex
	$(call tail771_compare,$(TAIL771),$(TAIL771_BUILT))

# Change one word of a copy, and drop one file from another, and expect the check to fail on each
tail771-check-test: $(TAIL771_BUILT)/res.hex
	rm -rf $(TAIL771_TEST)
	mkdir -p $(TAIL771_TEST)
	cp -r $(TAIL771_BUILT) $(TAIL771_TEST)/word
	sed -i '770y/0123456789abcdef/123456789abcdef0/' $(TAIL771_TEST)/word/res.hex
	test "$$(diff $(TAIL771_TEST)/word/res.hex $(TAIL771_BUILT)/res.hex | grep -c '^>')" = 1
	if ($(call tail771_compare,$(TAIL771_TEST)/word,$(TAIL771_BUILT))) > $(TAIL771_TEST)/word.log 2>&1; then \
	  cat $(TAIL771_TEST)/word.log; echo "TAIL771 TEST FAIL: a changed word passed"; exit 1; \
	fi
	grep -q 'word/res.hex' $(TAIL771_TEST)/word.log
	@echo "TAIL771 TEST PASS: $$(grep -m 1 'differ' $(TAIL771_TEST)/word.log)"
	cp -r $(TAIL771_BUILT) $(TAIL771_TEST)/file
	rm $(TAIL771_TEST)/file/body.hex
	if ($(call tail771_compare,$(TAIL771_TEST)/file,$(TAIL771_BUILT))) > $(TAIL771_TEST)/file.log 2>&1; then \
	  cat $(TAIL771_TEST)/file.log; echo "TAIL771 TEST FAIL: a missing file passed"; exit 1; \
	fi
	grep -q 'Only in .*: body.hex' $(TAIL771_TEST)/file.log
	@echo "TAIL771 TEST PASS: $$(grep -m 1 'Only in' $(TAIL771_TEST)/file.log)"
