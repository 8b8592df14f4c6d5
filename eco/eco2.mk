# Functional ECO 2: the ECC error flag and a new ID on the 1.2 GHz grade's top

ECO2_DIR := build/eco2
ECO2_SRC := $(ECO2_DIR)/src
ECO2_PATCHES := $(ECO1_PATCHES) $(sort $(wildcard eco/eco2/*.patch))
ECO2_DESIGN := $(ECO2_DIR)/assens_kse_$(GRADE)_eco2.json
ECO2_SDC := constraints/assens_kse_$(GRADE).func.sdc

.PHONY: eco2-source eco2-function

# Apply ECO 1's patches and then ECO 2's to a copy of the sources, and describe the copy at the grade's period
eco2-source: $(ECO2_DESIGN)

$(ECO2_DESIGN): $(ECO2_PATCHES) $(ECO1_SOURCES) eco/eco1_design.py scripts/grade_design.py $(ECO2_SDC)
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	cp -r $(ECO1_TREES) $(ECO2_SRC)/
	for patch in $(ECO2_PATCHES); do \
	  echo "eco2: applying $$patch"; \
	  patch -d $(ECO2_SRC) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	$(PYTHON) eco/eco1_design.py $(ECO2_SRC)/designs/assens_kse.json $(ECO2_SRC) $(ECO2_DIR)/copy.json
	$(PYTHON) scripts/grade_design.py $(ECO2_DIR)/copy.json $@ --period-ns $(GRADE_PERIOD_NS) --sdc $(ECO2_SDC)

# Sign-off's lock, design and bench checks on the patched copy at the grade's period
eco2-function: $(ECO2_DESIGN)
	signoff run signoff/assens_kse_$(GRADE)_eco2.toml --only lock,design,bench -j 4 \
	  --out build/signoff/assens_kse_$(GRADE)_eco2.function
