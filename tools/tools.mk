# Tool commands and synthesis rules

SYNTH ?= gatesyn
PNR ?= laypnr
# The router's hold repair also pads ends that already meet the margin, unless given this option. The layout
# flow hands it to the levels whose settings set hold_missed_only.
PNR_HOLD_MISSED_ONLY := -hold_missed_only
SIM ?= poppy
LEC ?= eqcheck
PYTHON ?= python3

export FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIBRARY_DIR := $(PLATFORM_DIR)/lib/NLDM
CELLS_DIR := build/cells
SYNTH_DIR := build/synth
EQCHECK_DIR := build/eqcheck
VIEWS_DIR := $(SYNTH_DIR)/views
DONT_USE_TCL := $(CELLS_DIR)/dont_use.tcl
GROUP_ROWS_TRIALS := 2 3 4

PARTITION_MACROS := $(LIBRARY_DIR)/fakeregfile_128x64.lib
TOP_MACROS := $(LIBRARY_DIR)/fakeram7_2048x39.lib

.PRECIOUS: $(SYNTH_DIR)/%/files.txt

.PHONY: synth synth-partition synth-top synth-rows equivalence equivalence-partition equivalence-top

synth: synth-partition synth-top
synth-partition: $(SYNTH_DIR)/kse_partition/synth.v
synth-top: $(SYNTH_DIR)/assens_kse/synth.v
synth-rows: $(foreach rows,$(GROUP_ROWS_TRIALS),$(SYNTH_DIR)/rows$(rows)/synth.v)
equivalence: equivalence-partition equivalence-top
equivalence-partition: $(EQCHECK_DIR)/kse_partition/pass
equivalence-top: $(EQCHECK_DIR)/assens_kse/pass

# Approved cells
$(DONT_USE_TCL): scripts/cell_list.py
	$(PYTHON) scripts/cell_list.py derive --out $(CELLS_DIR)

# Scan flops that gatesyn can map
$(VIEWS_DIR)/done: tools/scan_flop_view.py
	$(PYTHON) tools/scan_flop_view.py $(VIEWS_DIR) $(wildcard $(LIBRARY_DIR)/asap7sc7p5t_SEQ_*VT_SS_nldm_*.lib)
	touch $@

# Source lists from the design descriptions
$(SYNTH_DIR)/%/files.txt: designs/%.json
	mkdir -p $(@D)
	$(PYTHON) -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $< > $@

# Run one synthesis: level, source list, SDC, then extra words
define run_synth
	$(SYNTH) tools/synth.tcl top $(1) out $(@D) files $(2) sdc $(3) views $(VIEWS_DIR) \
	  cells $(DONT_USE_TCL) $(4) > $(@D)/synth.log 2>&1 || { tail -40 $(@D)/synth.log; exit 1; }
	grep -h 'FLOW-040\|synth:' $(@D)/synth.log
	cp $(3) $(@D)/synth.sdc
endef

SYNTH_INPUTS := tools/synth.tcl $(DONT_USE_TCL) $(VIEWS_DIR)/done

# Sources of one level, as its design description lists them
design_sources = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)
PARTITION_SOURCES := $(call design_sources,kse_partition)
TOP_SOURCES := $(call design_sources,assens_kse)

# Partition at 943 ps
$(SYNTH_DIR)/kse_partition/synth.v: $(SYNTH_DIR)/kse_partition/files.txt constraints/kse_partition.func.sdc $(SYNTH_INPUTS) \
    $(PARTITION_SOURCES)
	$(call run_synth,kse_partition,$<,constraints/kse_partition.func.sdc,$(addprefix macro ,$(PARTITION_MACROS)))

# Top with the partition as a black box
$(SYNTH_DIR)/assens_kse/synth.v: $(SYNTH_DIR)/assens_kse/files.txt constraints/assens_kse.func.sdc $(SYNTH_INPUTS) \
    $(TOP_SOURCES)
	$(call run_synth,assens_kse,$<,constraints/assens_kse.func.sdc,$(addprefix macro ,$(TOP_MACROS)) blackbox kse_partition)

# Partition at other group depths, from a copy of the package
$(SYNTH_DIR)/rows%/files.txt: $(SYNTH_DIR)/kse_partition/files.txt rtl/kse_pkg.sv
	mkdir -p $(@D)
	sed 's/\(localparam int GROUP_ROWS = \)[0-9]*;/\1$*;/' rtl/kse_pkg.sv > $(@D)/kse_pkg.sv
	grep -q 'GROUP_ROWS = $*;' $(@D)/kse_pkg.sv
	sed 's|^rtl/kse_pkg.sv$$|$(@D)/kse_pkg.sv|' $< > $@

$(SYNTH_DIR)/rows%/synth.v: $(SYNTH_DIR)/rows%/files.txt constraints/kse_partition.func.sdc $(SYNTH_INPUTS) \
    $(PARTITION_SOURCES)
	$(call run_synth,kse_partition,$<,constraints/kse_partition.func.sdc,$(addprefix macro ,$(PARTITION_MACROS)))

# Partition netlist against its RTL
$(EQCHECK_DIR)/kse_partition/pass: $(SYNTH_DIR)/kse_partition/synth.v tools/equivalence.sh
	rm -f $@
	LEC='$(LEC)' SYNTH='$(SYNTH)' LIBRARY_DIR='$(LIBRARY_DIR)' \
	  bash tools/equivalence.sh kse_partition $(SYNTH_DIR)/kse_partition $(EQCHECK_DIR)/kse_partition $(PARTITION_MACROS)
	touch $@

# Top netlist against its RTL, with the partition as a black box
$(EQCHECK_DIR)/assens_kse/pass: $(SYNTH_DIR)/assens_kse/synth.v tools/equivalence.sh
	rm -f $@
	LEC='$(LEC)' SYNTH='$(SYNTH)' LIBRARY_DIR='$(LIBRARY_DIR)' \
	  bash tools/equivalence.sh assens_kse $(SYNTH_DIR)/assens_kse $(EQCHECK_DIR)/assens_kse $(TOP_MACROS) --blackbox kse_partition
	touch $@

# Simulator command for the unit benches
SIM_RUN ?= $(SIM) sim --threads 4

# Placed partition netlist against its RTL
$(EQCHECK_DIR)/kse_partition_placed/pass: build/ci/kse_partition/placed.v $(SYNTH_DIR)/kse_partition/synth.v tools/equivalence.sh
	rm -f $@
	NETLIST=$< LEC='$(LEC)' SYNTH='$(SYNTH)' LIBRARY_DIR='$(LIBRARY_DIR)' \
	  bash tools/equivalence.sh kse_partition $(SYNTH_DIR)/kse_partition $(EQCHECK_DIR)/kse_partition_placed $(PARTITION_MACROS)
	touch $@

.PHONY: equivalence-placed
equivalence-placed: $(EQCHECK_DIR)/kse_partition_placed/pass

# 1.2 GHz grade: both levels at 833 ps, the top from ECO 1's patched copy
GRADE_SYNTH_DIR := build/synth_1200
GRADE_EQCHECK_DIR := build/eqcheck_1200
SYNTH_GRADE_ARGS ?=

.PHONY: grade-synth grade-equivalence
grade-synth: $(GRADE_SYNTH_DIR)/kse_partition/synth.v $(GRADE_SYNTH_DIR)/assens_kse/synth.v
grade-equivalence: $(GRADE_EQCHECK_DIR)/kse_partition/pass $(GRADE_EQCHECK_DIR)/assens_kse/pass

$(GRADE_SYNTH_DIR)/kse_partition/files.txt: $(SYNTH_DIR)/kse_partition/files.txt
	mkdir -p $(@D)
	cp $< $@

$(GRADE_SYNTH_DIR)/kse_partition/synth.v: $(GRADE_SYNTH_DIR)/kse_partition/files.txt constraints/kse_partition_1200.func.sdc \
    $(SYNTH_INPUTS) $(PARTITION_SOURCES)
	$(call run_synth,kse_partition,$<,constraints/kse_partition_1200.func.sdc,$(addprefix macro ,$(PARTITION_MACROS)) $(SYNTH_GRADE_ARGS))

$(GRADE_SYNTH_DIR)/assens_kse/files.txt: build/eco1/synth/files.txt
	mkdir -p $(@D)
	cp $< $@

$(GRADE_SYNTH_DIR)/assens_kse/synth.v: $(GRADE_SYNTH_DIR)/assens_kse/files.txt constraints/assens_kse_1200.func.sdc $(SYNTH_INPUTS) \
    build/eco1/assens_kse_eco1.json
	$(call run_synth,assens_kse,$<,constraints/assens_kse_1200.func.sdc,$(addprefix macro ,$(TOP_MACROS)) blackbox kse_partition $(SYNTH_GRADE_ARGS))

$(GRADE_EQCHECK_DIR)/kse_partition/pass: $(GRADE_SYNTH_DIR)/kse_partition/synth.v tools/equivalence.sh
	rm -f $@
	LEC='$(LEC)' SYNTH='$(SYNTH)' LIBRARY_DIR='$(LIBRARY_DIR)' \
	  bash tools/equivalence.sh kse_partition $(GRADE_SYNTH_DIR)/kse_partition $(GRADE_EQCHECK_DIR)/kse_partition $(PARTITION_MACROS)
	touch $@

$(GRADE_EQCHECK_DIR)/assens_kse/pass: $(GRADE_SYNTH_DIR)/assens_kse/synth.v tools/equivalence.sh
	rm -f $@
	LEC='$(LEC)' SYNTH='$(SYNTH)' LIBRARY_DIR='$(LIBRARY_DIR)' \
	  bash tools/equivalence.sh assens_kse $(GRADE_SYNTH_DIR)/assens_kse $(GRADE_EQCHECK_DIR)/assens_kse $(TOP_MACROS) --blackbox kse_partition
	touch $@

# Placed grade partition netlist against its RTL
$(GRADE_EQCHECK_DIR)/kse_partition_placed/pass: build/grade_1200/ci/placed.v $(GRADE_SYNTH_DIR)/kse_partition/synth.v tools/equivalence.sh
	rm -f $@
	NETLIST=$< LEC='$(LEC)' SYNTH='$(SYNTH)' LIBRARY_DIR='$(LIBRARY_DIR)' \
	  bash tools/equivalence.sh kse_partition $(GRADE_SYNTH_DIR)/kse_partition $(GRADE_EQCHECK_DIR)/kse_partition_placed $(PARTITION_MACROS)
	touch $@

.PHONY: grade-equivalence-placed grade-equivalence-partition
grade-equivalence-placed: $(GRADE_EQCHECK_DIR)/kse_partition_placed/pass
grade-equivalence-partition: $(GRADE_EQCHECK_DIR)/kse_partition/pass

# ECO 2: the patched grade top with the grade's top settings, the reference for equivalence
ECO2_SYNTH_DIR := build/eco2/synth

.PHONY: eco2-synth
eco2-synth: $(ECO2_SYNTH_DIR)/synth.v

$(ECO2_SYNTH_DIR)/files.txt: build/eco2/assens_kse_1200_eco2.json
	mkdir -p $(@D)
	$(PYTHON) -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $< > $@

$(ECO2_SYNTH_DIR)/synth.v: $(ECO2_SYNTH_DIR)/files.txt constraints/assens_kse_1200.func.sdc $(SYNTH_INPUTS) \
    build/eco2/assens_kse_1200_eco2.json
	$(call run_synth,assens_kse,$<,constraints/assens_kse_1200.func.sdc,$(addprefix macro ,$(TOP_MACROS)) blackbox kse_partition $(SYNTH_GRADE_ARGS))

# Two-row derivative: both levels at 943 ps from the derivative's patched copy
ROWS2_SYNTH_DIR := build/synth_rows2
ROWS2_EQCHECK_DIR := build/eqcheck_rows2

.PHONY: rows2-synth rows2-equivalence
rows2-synth: $(ROWS2_SYNTH_DIR)/kse_partition/synth.v $(ROWS2_SYNTH_DIR)/assens_kse/synth.v
rows2-equivalence: $(ROWS2_EQCHECK_DIR)/kse_partition/pass $(ROWS2_EQCHECK_DIR)/assens_kse/pass

$(ROWS2_SYNTH_DIR)/%/files.txt: build/rows2/%.json
	mkdir -p $(@D)
	$(PYTHON) -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $< > $@

$(ROWS2_SYNTH_DIR)/kse_partition/synth.v: $(ROWS2_SYNTH_DIR)/kse_partition/files.txt constraints/kse_partition.func.sdc \
    $(SYNTH_INPUTS) build/rows2/kse_partition.json
	$(call run_synth,kse_partition,$<,constraints/kse_partition.func.sdc,$(addprefix macro ,$(PARTITION_MACROS)))

$(ROWS2_SYNTH_DIR)/assens_kse/synth.v: $(ROWS2_SYNTH_DIR)/assens_kse/files.txt constraints/assens_kse.func.sdc $(SYNTH_INPUTS) \
    build/rows2/assens_kse.json
	$(call run_synth,assens_kse,$<,constraints/assens_kse.func.sdc,$(addprefix macro ,$(TOP_MACROS)) blackbox kse_partition)

$(ROWS2_EQCHECK_DIR)/kse_partition/pass: $(ROWS2_SYNTH_DIR)/kse_partition/synth.v tools/equivalence.sh
	rm -f $@
	LEC='$(LEC)' SYNTH='$(SYNTH)' LIBRARY_DIR='$(LIBRARY_DIR)' \
	  bash tools/equivalence.sh kse_partition $(ROWS2_SYNTH_DIR)/kse_partition $(ROWS2_EQCHECK_DIR)/kse_partition $(PARTITION_MACROS)
	touch $@

$(ROWS2_EQCHECK_DIR)/assens_kse/pass: $(ROWS2_SYNTH_DIR)/assens_kse/synth.v tools/equivalence.sh
	rm -f $@
	LEC='$(LEC)' SYNTH='$(SYNTH)' LIBRARY_DIR='$(LIBRARY_DIR)' \
	  bash tools/equivalence.sh assens_kse $(ROWS2_SYNTH_DIR)/assens_kse $(ROWS2_EQCHECK_DIR)/assens_kse $(TOP_MACROS) --blackbox kse_partition
	touch $@

# One-buffer derivative: the top at 943 ps from the derivative's patched copy
ONEBUFFER_SYNTH_DIR := build/synth_onebuffer
ONEBUFFER_EQCHECK_DIR := build/eqcheck_onebuffer

.PHONY: onebuffer-synth onebuffer-equivalence
onebuffer-synth: $(ONEBUFFER_SYNTH_DIR)/assens_kse/synth.v
onebuffer-equivalence: $(ONEBUFFER_EQCHECK_DIR)/assens_kse/pass

$(ONEBUFFER_SYNTH_DIR)/assens_kse/files.txt: build/onebuffer/assens_kse.json
	mkdir -p $(@D)
	$(PYTHON) -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $< > $@

$(ONEBUFFER_SYNTH_DIR)/assens_kse/synth.v: $(ONEBUFFER_SYNTH_DIR)/assens_kse/files.txt constraints/assens_kse.func.sdc \
    $(SYNTH_INPUTS) build/onebuffer/assens_kse.json
	$(call run_synth,assens_kse,$<,constraints/assens_kse.func.sdc,$(addprefix macro ,$(TOP_MACROS)) blackbox kse_partition)

$(ONEBUFFER_EQCHECK_DIR)/assens_kse/pass: $(ONEBUFFER_SYNTH_DIR)/assens_kse/synth.v tools/equivalence.sh
	rm -f $@
	LEC='$(LEC)' SYNTH='$(SYNTH)' LIBRARY_DIR='$(LIBRARY_DIR)' \
	  bash tools/equivalence.sh assens_kse $(ONEBUFFER_SYNTH_DIR)/assens_kse $(ONEBUFFER_EQCHECK_DIR)/assens_kse $(TOP_MACROS) --blackbox kse_partition
	touch $@
