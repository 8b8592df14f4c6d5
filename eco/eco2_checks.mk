# Own checks and hand-off set of ECO 2

ECO2_CONFIG := assens_kse_$(GRADE)_eco2
ECO2_SDC_ARGS := --grade $(GRADE)

# Link the grade's partition beside the ECO'd top, file by file as the grade's folder does
# The folder and the hand-off set are made again when either source folder changes.
ECO2_LEVELS := $(ECO2_DIR)/levels
ECO2_PARTITION := $(ECO2_LEVELS)/kse_partition
ECO2_TOP := $(ECO2_LEVELS)/assens_kse
ECO2_LEVEL_FILES := $(addprefix kse_partition/,$(GRADE_PARTITION_FILES)) $(addprefix assens_kse/,$(GRADE_TOP_FILES))
ECO2_LAYOUT := $(addprefix $(ECO2_FLOW)/,$(GRADE_TOP_FILES) spares_taken.txt)
ECO2_LEVELS_SOURCE := $(abspath $(GRADE_FLOW_DIR)/kse_partition) $(abspath $(ECO2_FLOW))

ifneq ($(shell cat $(ECO2_LEVELS)/done 2> /dev/null),$(ECO2_LEVELS_SOURCE))
.PHONY: $(ECO2_LEVELS)/done
endif

$(ECO2_LEVELS)/done: $(addprefix $(GRADE_FLOW_DIR)/kse_partition/,$(GRADE_PARTITION_FILES)) \
    $(addprefix $(ECO2_FLOW)/,$(GRADE_TOP_FILES))
	rm -rf $(ECO2_LEVELS) $(ECO2_DIR)/handoff
	mkdir -p $(ECO2_PARTITION) $(ECO2_TOP)
	for name in $(GRADE_PARTITION_FILES); do ln -s $(abspath $(GRADE_FLOW_DIR))/kse_partition/$$name $(ECO2_PARTITION)/ || exit 1; done
	for name in $(GRADE_TOP_FILES); do ln -s $(abspath $(ECO2_FLOW))/$$name $(ECO2_TOP)/ || exit 1; done
	echo "$(ECO2_LEVELS_SOURCE)" > $@

ECO2_TOP_LEFS := $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef $(ECO2_PARTITION)/kse_partition.lef

ECO2_OWN_CHECKS := eco2-scan-shift eco2-reset-x eco2-layout-check eco2-final-cells eco2-check-scan eco2-flat-timing \
  eco2-digit-skew eco2-clock-tree eco2-exceptions eco2-dropin
.PHONY: eco2-checks $(ECO2_OWN_CHECKS) eco2-handoff eco2-handoff-check eco2-handoff-check-test eco2-handoff-test

eco2-checks: $(ECO2_OWN_CHECKS)

# Shift through every chain of the ECO'd top, the four partitions' chains among them
eco2-scan-shift: $(ECO2_LEVELS)/done
	FLOW_DIR=$(CURDIR)/$(ECO2_LEVELS) PLATFORM_DIR=$(PLATFORM_DIR) bash scripts/scan_shift.sh assens_kse \
	  $(addprefix --settings ,$(call grade_settings,assens_kse)) \
	  $(addprefix --partition-settings ,$(call grade_settings,kse_partition)) --out $(CURDIR)/$(ECO2_DIR)/verify/scan

# Check reset in four states on ECO 2's patched copy
eco2-reset-x: $(ECO2_DESIGN)
	$(RESET_X_ENV) bash scripts/check_reset_x.sh --only top --rtl $(CURDIR)/$(ECO2_SRC)/rtl \
	  --out $(CURDIR)/$(ECO2_DIR)/verify/reset_x

# Check the final layout, its chains and its cells, with the spares counted apart
eco2-layout-check: $(ECO2_LEVELS)/done $(call grade_settings,assens_kse)
	$(PYTHON) scripts/check_floorplan.py assens_kse $(ECO2_TOP)/final.def --final \
	  --settings $(call grade_settings,assens_kse) --lef $(FLOW_CELL_LEFS) $(ECO2_TOP_LEFS)

eco2-check-scan: $(ECO2_LEVELS)/done $(call grade_settings,assens_kse)
	$(PYTHON) scripts/check_scan.py $(ECO2_TOP)/chains.txt $(ECO2_TOP)/final.def \
	  --settings $(call grade_settings,assens_kse) --lef $(FLOW_CELL_LEFS) $(ECO2_TOP_LEFS)

eco2-final-cells: $(ECO2_LEVELS)/done $(DONT_USE_TCL)
	mkdir -p $(ECO2_DIR)/cells
	set -o pipefail; $(PYTHON) scripts/cell_list.py report $(ECO2_TOP)/final.v --level $(ECO2_CONFIG) \
	  --macro fakeram7_2048x39 --macro kse_partition --spares spare_ --lef $(FLOW_CELL_LEFS) $(ECO2_TOP_LEFS) \
	  | tee $(ECO2_DIR)/cells/assens_kse.txt

# Time the grade's partitions in the ECO'd top at the grade's period, then the digit broadcast
eco2-flat-timing: $(ECO2_LEVELS)/done $(HANDOFF_LIBERTY)
	$(TIMING_ENV) bash scripts/flat_timing.sh flat --flow-dir $(ECO2_LEVELS) $(ECO2_SDC_ARGS) --out $(ECO2_DIR)/timing/flat

eco2-digit-skew: $(ECO2_LEVELS)/done $(HANDOFF_LIBERTY)
	$(TIMING_ENV) bash scripts/flat_timing.sh skew --flow-dir $(ECO2_LEVELS) $(ECO2_SDC_ARGS) --out $(ECO2_DIR)/timing/skew

# Report the top's clock tree against its setup and the grade's settings
eco2-clock-tree: $(ECO2_LEVELS)/done $(call grade_settings,assens_kse)
	$(TIMING_ENV) PYTHON=$(PYTHON) bash scripts/clock_tree.sh --flow-dir $(ECO2_LEVELS) --levels assens_kse \
	  $(ECO2_SDC_ARGS) --grade-settings $(GRADE_SETTINGS_DIR) --out $(ECO2_DIR)/clock_tree

# Class the endpoints of the top's timing exceptions with ECO 2's crossings
# The script reads a level's crossings from the grade's configuration name, so ECO 2's configuration is copied
# to a folder of its own under that name.
ECO2_CONFIG_DIR := $(ECO2_DIR)/configs

$(ECO2_CONFIG_DIR)/assens_kse_$(GRADE).toml: signoff/$(ECO2_CONFIG).toml
	mkdir -p $(@D)
	cp $< $@

eco2-exceptions: $(ECO2_LEVELS)/done $(ECO2_CONFIG_DIR)/assens_kse_$(GRADE).toml
	$(EXCEPTIONS_ENV) bash scripts/exceptions.sh --flow-dir $(ECO2_LEVELS) --levels assens_kse $(ECO2_SDC_ARGS) \
	  --config-dir $(ECO2_CONFIG_DIR) --out $(ECO2_DIR)/exceptions

# Check the ECO'd top and the grade's partition against the released 1.06 GHz layouts
# As in the grade's drop-in check, the layouts are left out of the prerequisites.
eco2-dropin:
	@mkdir -p $(ECO2_DIR)
	set -o pipefail; $(PYTHON) scripts/check_dropin.py --top $(ECO2_FLOW)/final.def $(DROPIN_TOP_REFERENCE) \
	  --partition $(GRADE_FLOW_DIR)/kse_partition/final.def $(DROPIN_PARTITION_REFERENCE) \
	  --abstract $(GRADE_FLOW_DIR)/kse_partition/kse_partition.lef $(DROPIN_ABSTRACT_REFERENCE) \
	  --config signoff/$(ECO2_CONFIG).toml $(DROPIN_CONFIG_REFERENCE) | tee $(ECO2_DIR)/dropin.txt

# Build ECO 2's hand-off set, each level with its spare list, and read it back against ECO 2's sign-off runs
# A release run sets the sign-off folders to its own runs, so that the manifest names their reports.
ECO2_SIGNOFF_kse_partition ?= $(GRADE_SIGNOFF_kse_partition)
ECO2_SIGNOFF_assens_kse ?= build/signoff/$(ECO2_CONFIG)
ECO2_SIGNOFF_LEVELS := $(ECO2_DIR)/signoff_levels
ECO2_HANDOFF := $(ECO2_DIR)/handoff

# Take each level's spare list from the spare checks, which write them only when they pass
ECO2_SPARE_CHECKS := spare-check-partition spare-check-eco2
ECO2_SPARES_kse_partition ?= $(SPARE_DIR)/kse_partition_$(GRADE).csv
ECO2_SPARES_assens_kse ?= $(SPARE_DIR)/$(ECO2_CONFIG).csv
ECO2_SPARE_LISTS := $(foreach level,$(FLOW_LEVELS),$(ECO2_HANDOFF)/$(level)/spares.csv)

$(ECO2_HANDOFF)/kse_partition/spares.csv: $(ECO2_SPARES_kse_partition) $(ECO2_LEVELS)/done
$(ECO2_HANDOFF)/assens_kse/spares.csv: $(ECO2_SPARES_assens_kse) $(ECO2_LEVELS)/done
$(ECO2_SPARE_LISTS):
	@mkdir -p $(@D)
	cp $< $@

ECO2_HANDOFF_SIGNED = $(filter kse_partition/%,$(GRADE_HANDOFF_SIGNED)) assens_kse/assens_kse.gds=$(ECO2_FLOW)/final.gds
ECO2_HANDOFF_MAKE = $(MAKE) --no-print-directory FLOW_DIR=$(ECO2_LEVELS) \
  $(filter-out FLOW_DIR=%,$(GRADE_HANDOFF_VARIABLES)) HANDOFF_DIR=$(ECO2_HANDOFF) \
  HANDOFF_REPORTS="$(foreach level,$(FLOW_LEVELS),$(level)=$(ECO2_SIGNOFF_$(level))/report.json)" \
  HANDOFF_SIGNED="$(ECO2_HANDOFF_SIGNED)" \
  HANDOFF_CHECK_ARGS="$(ECO2_HANDOFF_CHECK_ARGS)" HANDOFF_CHECK_OUT=$(ECO2_DIR)/handoff_check \
  $(addprefix -o $(ECO2_LEVELS)/,$(ECO2_LEVEL_FILES))
ECO2_HANDOFF_CHECK_ARGS = --handoff-dir $(ECO2_HANDOFF) --signoff-dir $(ECO2_SIGNOFF_LEVELS) \
  --flat-dir $(ECO2_DIR)/timing/flat --liberty-dir $(HANDOFF_LIBERTY_DIR) \
  --config signoff/kse_partition_$(GRADE).toml --config signoff/$(ECO2_CONFIG).toml

eco2-handoff: $(ECO2_LEVELS)/done $(ECO2_SPARE_LISTS)
	$(ECO2_HANDOFF_MAKE) handoff

eco2-handoff-check: $(ECO2_LEVELS)/done $(ECO2_SPARE_LISTS) $(GRADE_DIR)/kse_partition.json $(ECO2_DESIGN)
	rm -rf $(ECO2_SIGNOFF_LEVELS)
	mkdir -p $(ECO2_SIGNOFF_LEVELS)
	$(foreach level,$(FLOW_LEVELS),ln -s $(abspath $(ECO2_SIGNOFF_$(level))) $(ECO2_SIGNOFF_LEVELS)/$(level);)
	$(ECO2_HANDOFF_MAKE) handoff-check

# Show the read-back fail on broken copies of ECO 2's set, as for the grade's, and on one with a partition spare
# flop clocked from its group's high tie
eco2-handoff-check-test: eco2-handoff $(HANDOFF_LIBERTY) $(GRADE_DIR)/kse_partition.json $(ECO2_DESIGN)
	$(HANDOFF_CHECK_ENV) bash scripts/handoff_check_test.sh $(ECO2_HANDOFF_CHECK_ARGS) --kit-liberty-dir $(LIBRARY_DIR) \
	  --other-config signoff/kse_partition.toml --spare-flop spare_g00_sdfh0 --out $(ECO2_DIR)/handoff_check_test

# Bad spare lists beside a small netlist, which need no layout
eco2-handoff-test:
	PYTHON=$(PYTHON) bash scripts/handoff_spares_test.sh $(ECO2_DIR)/handoff_spares_test
