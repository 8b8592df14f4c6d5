# ECO 1: check-bit error injection on release 1.1's top

ECO1_DIR := build/eco1
ECO1_SRC := $(ECO1_DIR)/src
ECO1_PATCHES := $(sort $(wildcard eco/eco1/*.patch))
ECO1_TREES := rtl tb sim model tests designs
ECO1_SOURCES := $(shell find $(ECO1_TREES) -type f -not -path 'tests/__pycache__/*' 2>/dev/null)

.PHONY: eco1-source eco1-function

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

# Sign-off's lock, design and bench checks on the patched copy, as CI runs them
eco1-function: $(ECO1_DIR)/assens_kse_eco1.json
	signoff run signoff/assens_kse_eco1.toml --only lock,design,bench -j 4 --out build/signoff/assens_kse_eco1.function

# Synthesize the patched top with release 1.1's settings; this netlist is the reference for equivalence
ECO1_SYNTH := $(ECO1_DIR)/synth

$(ECO1_SYNTH)/files.txt: $(ECO1_DIR)/assens_kse_eco1.json
	mkdir -p $(@D)
	$(PYTHON) -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $< > $@

$(ECO1_SYNTH)/synth.v: $(ECO1_SYNTH)/files.txt constraints/assens_kse.func.sdc $(SYNTH_INPUTS)
	$(call run_synth,assens_kse,$<,constraints/assens_kse.func.sdc,$(addprefix macro ,$(TOP_MACROS)) blackbox kse_partition)

.PHONY: eco1-synth
eco1-synth: $(ECO1_SYNTH)/synth.v

# Platform folder for ECO 2's stage, with the sequential libraries whose clock gates pass the clock in shift
ECO1_PLATFORM := $(ECO1_DIR)/platform
ECO1_SEQUENTIAL := $(HANDOFF_LIBERTY)

$(ECO1_PLATFORM)/done: $(ECO1_SEQUENTIAL)
	rm -rf $(ECO1_PLATFORM)
	mkdir -p $(ECO1_PLATFORM)/lib/NLDM
	ln -s $(PLATFORM_DIR)/lef $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/rcx_patterns.rules $(ECO1_PLATFORM)/
	for file in $(PLATFORM_DIR)/lib/NLDM/*; do ln -s $$file $(ECO1_PLATFORM)/lib/NLDM/; done
	for file in $(abspath $(ECO1_SEQUENTIAL)); do ln -sf $$file $(ECO1_PLATFORM)/lib/NLDM/; done
	touch $@

# Layout of the patched top from its own netlist, in a folder of its own (flow/eco1/eco1.mk)
ECO1_FLOW_DIR := build/flow_eco1
ECO1_FLOW := $(ECO1_FLOW_DIR)/assens_kse

doc/img/assens_kse_eco1_routed.png: $(ECO1_FLOW)/routed.png
	@test $$(stat -c %s $<) -lt 200000 || { echo "eco1: $< is 200 KB or more"; exit 1; }
	cp $< $@

# Levels folder for the own checks: the released partition beside the ECO'd top
ECO1_LEVELS := $(ECO1_DIR)/levels
ECO1_LEVEL_FILES := $(PARTITION_DIR)/final.v $(PARTITION_DIR)/chains.txt $(foreach corner,$(FLOW_CORNERS),$(PARTITION_DIR)/kse_partition_$(corner).spef \
  $(PARTITION_DIR)/kse_partition_$(corner).lib $(ECO1_FLOW)/assens_kse_$(corner).spef) $(PARTITION_DIR)/kse_partition.lef \
  $(ECO1_FLOW)/final.odb

$(ECO1_LEVELS)/done: $(ECO1_LEVEL_FILES)
	rm -rf $(ECO1_LEVELS)
	mkdir -p $(ECO1_LEVELS)
	ln -s ../../flow/kse_partition $(ECO1_LEVELS)/kse_partition
	ln -s ../../flow_eco1/assens_kse $(ECO1_LEVELS)/assens_kse
	touch $@

# Own checks on the ECO'd top
ECO1_OWN_CHECKS := eco1-scan-shift eco1-reset-x eco1-layout-check eco1-final-cells eco1-check-scan eco1-flat-timing \
  eco1-digit-skew eco1-clock-tree eco1-exceptions
.PHONY: eco1-checks $(ECO1_OWN_CHECKS)
eco1-checks: $(ECO1_OWN_CHECKS)

eco1-scan-shift: $(ECO1_LEVELS)/done
	FLOW_DIR=$(CURDIR)/$(ECO1_LEVELS) PLATFORM_DIR=$(PLATFORM_DIR) bash scripts/scan_shift.sh assens_kse \
	  --out $(CURDIR)/$(ECO1_DIR)/verify/scan

eco1-reset-x: $(ECO1_DIR)/assens_kse_eco1.json
	$(RESET_X_ENV) bash scripts/check_reset_x.sh --only top --rtl $(CURDIR)/$(ECO1_SRC)/rtl --out $(CURDIR)/$(ECO1_DIR)/verify/reset_x

eco1-layout-check: $(ECO1_FLOW)/final.def
	$(PYTHON) scripts/check_floorplan.py assens_kse $< --final \
	  --settings flow/assens_kse/setup.tcl --lef $(FLOW_CELL_LEFS) $(FLOW_LEFS_assens_kse)

eco1-final-cells: $(ECO1_FLOW)/final.v
	$(PYTHON) scripts/cell_list.py report $< --level assens_kse --macro fakeram7_2048x39 --macro kse_partition \
	  --no-spares spare_ --lef $(FLOW_CELL_LEFS) $(FLOW_LEFS_assens_kse)

eco1-check-scan: $(ECO1_FLOW)/chains.txt $(ECO1_FLOW)/final.def
	$(PYTHON) scripts/check_scan.py $(ECO1_FLOW)/chains.txt $(ECO1_FLOW)/final.def --settings flow/assens_kse/setup.tcl \
	  --lef $(FLOW_CELL_LEFS) $(FLOW_LEFS_assens_kse)

eco1-flat-timing: $(ECO1_LEVELS)/done
	$(MAKE) handoff-liberty
	$(TIMING_ENV) bash scripts/flat_timing.sh flat --flow-dir $(ECO1_LEVELS) --out $(ECO1_DIR)/timing/flat

eco1-digit-skew: $(ECO1_LEVELS)/done
	$(MAKE) handoff-liberty
	$(TIMING_ENV) bash scripts/flat_timing.sh skew --flow-dir $(ECO1_LEVELS) --out $(ECO1_DIR)/timing/skew

eco1-clock-tree: $(ECO1_LEVELS)/done
	$(TIMING_ENV) PYTHON=$(PYTHON) bash scripts/clock_tree.sh --flow-dir $(ECO1_LEVELS) --levels assens_kse \
	  --out $(ECO1_DIR)/clock_tree

eco1-exceptions: $(ECO1_LEVELS)/done
	$(EXCEPTIONS_ENV) bash scripts/exceptions.sh --flow-dir $(ECO1_LEVELS) --levels assens_kse --out $(ECO1_DIR)/exceptions

# Hand-off set of release 1.2: the released partition and the ECO'd top, read back against their sign-off runs
ECO1_SIGNOFF_LEVELS := $(ECO1_DIR)/signoff_levels
ECO1_TOP_FILES := $(foreach name,final.odb final.def final.v final.spef final.gds chains.txt,$(ECO1_LEVELS)/assens_kse/$(name))
ECO1_HANDOFF_MAKE = $(MAKE) FLOW_DIR=$(ECO1_LEVELS) HANDOFF_DIR=$(ECO1_DIR)/handoff \
  HANDOFF_REPORTS="build/signoff/kse_partition/report.json assens_kse=build/signoff/assens_kse_eco1/report.json" \
  HANDOFF_CHECK_ARGS="--handoff-dir $(ECO1_DIR)/handoff --signoff-dir $(ECO1_SIGNOFF_LEVELS) \
    --flat-dir $(ECO1_DIR)/timing/flat --liberty-dir $(HANDOFF_LIBERTY_DIR)" \
  HANDOFF_SIGNED=assens_kse/assens_kse.gds=$(ECO1_FLOW)/final.gds \
  HANDOFF_CHECK_OUT=$(ECO1_DIR)/handoff_check $(addprefix -o ,$(ECO1_TOP_FILES))

$(ECO1_SIGNOFF_LEVELS)/done:
	rm -rf $(ECO1_SIGNOFF_LEVELS)
	mkdir -p $(ECO1_SIGNOFF_LEVELS)
	ln -s ../../signoff/kse_partition $(ECO1_SIGNOFF_LEVELS)/kse_partition
	ln -s ../../signoff/assens_kse_eco1 $(ECO1_SIGNOFF_LEVELS)/assens_kse
	touch $@

.PHONY: handoff-eco1 handoff-check-eco1
handoff-eco1: $(ECO1_LEVELS)/done $(ECO1_FLOW)/final.gds
	$(ECO1_HANDOFF_MAKE) handoff

handoff-check-eco1: $(ECO1_LEVELS)/done $(ECO1_SIGNOFF_LEVELS)/done $(ECO1_FLOW)/final.gds
	$(ECO1_HANDOFF_MAKE) handoff-check

# Patched bench against release 1.1's RTL and against the mutants of the RTL patch in eco/eco1/mutants, each in a
# copy of the patched tree, on the simulator. The bench must fail on every one and pass on the patched copy. Every
# run of the design description is used, because the whole bench takes about 12 s on each copy. The target takes
# about a minute and a half, and CI runs it in a group of its own.
ECO1_BITE_DIR := $(ECO1_DIR)/bite
ECO1_MUTANTS := $(sort $(wildcard eco/eco1/mutants/*.patch))

.PHONY: eco1-bench-bite eco1-bench-bite-test
eco1-bench-bite: $(ECO1_DIR)/assens_kse_eco1.json
	SIMULATOR='$(SIM_RUN)' bash eco/bench_bite.sh --source $(ECO1_SRC) --out $(ECO1_BITE_DIR) \
	  --reverse release_1_1=eco/eco1/rtl.patch $(ECO1_MUTANTS)

# Show the check fail on a mutant that changes nothing, a patch that does not apply, a mutant that does not
# compile and a missing simulator
eco1-bench-bite-test: $(ECO1_DIR)/assens_kse_eco1.json
	SIMULATOR='$(SIM_RUN)' bash eco/bench_bite_test.sh $(ECO1_SRC) $(ECO1_DIR)/bite_test
