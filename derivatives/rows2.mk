# Two-row derivative: release 1.4's newest function at GROUP_ROWS = 2

ROWS2 := rows2
ROWS2_DIR := build/$(ROWS2)
ROWS2_SRC := $(ROWS2_DIR)/src
ROWS2_PATCHES := $(ECO2_PATCHES) $(sort $(wildcard derivatives/$(ROWS2)/*.patch))
ROWS2_DESIGNS := $(ROWS2_DIR)/kse_partition.json $(ROWS2_DIR)/assens_kse.json
ROWS2_CONFIGS := kse_partition_$(ROWS2) assens_kse_$(ROWS2)

.PHONY: rows2-source rows2-function

# Apply ECO 1's, ECO 2's and the derivative's patches to a copy of the sources, and describe both levels in it
rows2-source: $(ROWS2_DESIGNS)

$(ROWS2_DESIGNS) &: $(ROWS2_PATCHES) $(ECO1_SOURCES) eco/eco1_design.py
	rm -rf $(ROWS2_SRC)
	mkdir -p $(ROWS2_SRC)
	cp -r $(ECO1_TREES) $(ROWS2_SRC)/
	for patch in $(ROWS2_PATCHES); do \
	  echo "rows2: applying $$patch"; \
	  patch -d $(ROWS2_SRC) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	grep -q 'localparam int GROUP_ROWS = 2;' $(ROWS2_SRC)/rtl/kse_pkg.sv
	for level in kse_partition assens_kse; do \
	  $(PYTHON) eco/eco1_design.py $(ROWS2_SRC)/designs/$$level.json $(ROWS2_SRC) $(ROWS2_DIR)/$$level.json || exit 1; \
	done

# Sign-off's lock, design and bench checks on both derivative levels
rows2-function: $(ROWS2_DESIGNS)
	for level in $(ROWS2_CONFIGS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench -j 4 --out build/signoff/$$level.function || exit 1; \
	done
