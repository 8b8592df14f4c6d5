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

# Synthesize the patched top with release 1.1's settings; this netlist is the reference for equivalence
ECO1_SYNTH := $(ECO1_DIR)/synth

$(ECO1_SYNTH)/files.txt: $(ECO1_DIR)/assens_kse_eco1.json
	mkdir -p $(@D)
	$(PYTHON) -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $< > $@

$(ECO1_SYNTH)/synth.v: $(ECO1_SYNTH)/files.txt constraints/assens_kse.func.sdc $(SYNTH_INPUTS)
	$(call run_synth,assens_kse,$<,constraints/assens_kse.func.sdc,$(addprefix macro ,$(TOP_MACROS)) blackbox kse_partition)

.PHONY: eco1-synth
eco1-synth: $(ECO1_SYNTH)/synth.v

# Platform folder for the ECO stage, with the sequential libraries whose clock gates pass the clock in shift
ECO1_PLATFORM := $(ECO1_DIR)/platform
ECO1_SEQUENTIAL := $(HANDOFF_LIBERTY)

$(ECO1_PLATFORM)/done: $(ECO1_SEQUENTIAL)
	rm -rf $(ECO1_PLATFORM)
	mkdir -p $(ECO1_PLATFORM)/lib/NLDM
	ln -s $(PLATFORM_DIR)/lef $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/rcx_patterns.rules $(ECO1_PLATFORM)/
	for file in $(PLATFORM_DIR)/lib/NLDM/*; do ln -s $$file $(ECO1_PLATFORM)/lib/NLDM/; done
	for file in $(abspath $(ECO1_SEQUENTIAL)); do ln -sf $$file $(ECO1_PLATFORM)/lib/NLDM/; done
	touch $@

# ECO stage on release 1.1's final top database, which the frozen flow rebuilds when it is absent
ECO1_FLOW := $(ECO1_DIR)/flow
ECO1_STAGE_INPUTS := flow/assens_kse/eco1.tcl $(FLOW_ECO_LIB) $(TOP_REPAIR_INPUTS) $(TOP_DIR)/final.odb $(TOP_DIR)/chains.txt \
  $(ECO1_SYNTH)/synth.v $(ECO1_PLATFORM)/done

$(ECO1_FLOW)/final.odb $(ECO1_FLOW)/final.def $(ECO1_FLOW)/final.v $(ECO1_FLOW)/final.spef $(ECO1_FLOW)/chains.txt &: \
    $(ECO1_STAGE_INPUTS)
	@mkdir -p $(ECO1_FLOW)
	@echo "eco1: ECO stage on $(TOP_DIR)/final.odb, log in $(ECO1_FLOW)/eco1.log"
	@PLATFORM_DIR=$(ECO1_PLATFORM) NUM_CORES=$(FLOW_NUM_CORES) RESULTS_DIR=$(ECO1_FLOW) CORNER="$(FLOW_REPAIR_CORNERS)" \
	  SDC_FILE=$(FLOW_SDC_assens_kse) SHIFT_SDC_FILE=$(FLOW_SHIFT_SDC_assens_kse) DONT_USE_FILE=$(FLOW_CELL_LIST) \
	  ADDITIONAL_LEFS="$(FLOW_LEFS_assens_kse)" ADDITIONAL_LIBS="$(FLOW_LIBS_assens_kse)" \
	  SEQUENTIAL_LIBERTY_DIR=$(HANDOFF_LIBERTY_DIR) ECO_START_DB=$(TOP_DIR)/final.odb ECO_CHAINS=$(TOP_DIR)/chains.txt ECO_REFERENCE_NETLIST=$(ECO1_SYNTH)/synth.v \
	  $(PNR) -exit flow/assens_kse/eco1.tcl > $(ECO1_FLOW)/eco1.log 2>&1 \
	  || { tail -n 30 $(ECO1_FLOW)/eco1.log; echo "eco1: ECO stage failed"; exit 1; }
	@sed -n '/^eco1: patch of/,/^$$/p' $(ECO1_FLOW)/eco1.log

.PHONY: eco1-stage
eco1-stage: $(ECO1_FLOW)/final.odb

$(ECO1_FLOW)/final.gds: $(ECO1_FLOW)/final.def $(TOP_DIR)/cells.gds flow/lib/gds.py
	@echo "eco1: gds, log in $(ECO1_FLOW)/gds.log"
	$(FLOW_GDS_PYTHON) flow/lib/gds.py --def $< --out $@ --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(FLOW_CELL_LEFS) $(FLOW_LEFS_assens_kse) --gds $(TOP_DIR)/cells.gds \
	  --allow-empty 'fake.*' > $(ECO1_FLOW)/gds.log 2>&1 || { tail -n 20 $(ECO1_FLOW)/gds.log; exit 1; }
	@tail -n 3 $(ECO1_FLOW)/gds.log

.PHONY: eco1
eco1: $(ECO1_FLOW)/final.gds
