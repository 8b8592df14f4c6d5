# One-buffer derivative of the top: release 1.4's newest function with one input buffer

ONEBUFFER := onebuffer
ONEBUFFER_DIR := build/$(ONEBUFFER)
ONEBUFFER_SRC := $(ONEBUFFER_DIR)/src
ONEBUFFER_PATCHES := $(ECO2_PATCHES) $(sort $(wildcard derivatives/$(ONEBUFFER)/*.patch))
ONEBUFFER_DESIGN := $(ONEBUFFER_DIR)/assens_kse.json
ONEBUFFER_CONFIG := assens_kse_$(ONEBUFFER)
ONEBUFFER_COPY := $(ONEBUFFER_DIR)/copy.done

.PHONY: onebuffer-source onebuffer-function

# Apply ECO 1's, ECO 2's and the derivative's patches to a copy of the sources
$(ONEBUFFER_COPY): $(ONEBUFFER_PATCHES) $(ECO1_SOURCES)
	rm -rf $(ONEBUFFER_SRC)
	mkdir -p $(ONEBUFFER_SRC)
	cp -r $(ECO1_TREES) $(ONEBUFFER_SRC)/
	for patch in $(ONEBUFFER_PATCHES); do \
	  echo "onebuffer: applying $$patch"; \
	  patch -d $(ONEBUFFER_SRC) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	grep -q 'localparam logic \[7:0\] IDENTIFICATION = 8'"'"'h4E;' $(ONEBUFFER_SRC)/rtl/kse_ring_top.sv
	test "$$(grep -c 'fakeram7_2048x39 u_' $(ONEBUFFER_SRC)/rtl/*.sv | awk -F: '{s += $$2} END {print s}')" = 1
	touch $@

onebuffer-source: $(ONEBUFFER_DESIGN)

# Describe the top in the copy
$(ONEBUFFER_DESIGN): $(ONEBUFFER_COPY) eco/eco1_design.py
	$(PYTHON) eco/eco1_design.py $(ONEBUFFER_SRC)/designs/assens_kse.json $(ONEBUFFER_SRC) $@

# Sign-off's lock, design and bench checks on the derivative's top
onebuffer-function: $(ONEBUFFER_DESIGN)
	signoff run signoff/$(ONEBUFFER_CONFIG).toml --only lock,design,bench -j 4 --out build/signoff/$(ONEBUFFER_CONFIG).function

# What CI runs on the derivative: its cases, sign-off's lock, design and bench on the top, the netlist's
# equivalence, the top placed on the released partition with sign-off's early checks, and the bump map with its
# feed points. make test takes it after the product's groups.
.PHONY: onebuffer-ci
onebuffer-ci: onebuffer-cases-check onebuffer-cases-check-test onebuffer-function onebuffer-equivalence onebuffer-early \
  onebuffer-bumps-check onebuffer-ir-sources-check onebuffer-ir-sources-test

test: onebuffer-ci
