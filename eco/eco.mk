# Functional ECO 1: check-bit error injection on release 1.1's top

ECO1_DIR := build/eco1
ECO1_SRC := $(ECO1_DIR)/src
ECO1_PATCHES := $(sort $(wildcard eco/eco1/*.patch))
ECO1_TREES := rtl tb sim model tests designs
ECO1_SOURCES := $(shell find $(ECO1_TREES) -type f -not -path 'tests/__pycache__/*' 2>/dev/null)

.PHONY: eco1-source

# Apply the patches to a copy of the sources, then give sign-off a design description that names the copy
eco1-source: $(ECO1_DIR)/assens_kse_eco1.json

$(ECO1_DIR)/assens_kse_eco1.json: $(ECO1_PATCHES) $(ECO1_SOURCES) eco/eco1_design.py
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r $(ECO1_TREES) $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do \
	  echo "eco1: applying $$patch"; \
	  patch -d $(ECO1_SRC) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	$(PYTHON) eco/eco1_design.py $(ECO1_SRC)/designs/assens_kse.json $(ECO1_SRC) $@
