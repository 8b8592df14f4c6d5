# Own checks of the 1.2 GHz grade

# Read the grade's constraints, or the 1.06 GHz grade's where GRADE_SDC is empty
GRADE_SDC ?= $(GRADE)
grade_sdc = constraints/$(1)$(if $(GRADE_SDC),_$(GRADE_SDC)).$(2).sdc
GRADE_SDC_ARGS = $(if $(GRADE_SDC),--grade $(GRADE_SDC))
grade_settings = flow/$(1)/setup.tcl $(GRADE_SETTINGS_DIR)/$(1).tcl

# Link each final file of the grade's flow
# Files are linked one by one, not as folders, so that the hand-off stages write the top's views and the
# standalone constraints here, never into the flow's folders. The folder and the hand-off set are made again
# when the flow folder or the constraints change, which dates alone would miss.
GRADE_LEVELS := $(GRADE_DIR)/levels
GRADE_PARTITION_FILES := final.v final.def final.odb final.gds chains.txt floorplan.def place.def handoff.spef \
  kse_partition.lef $(foreach corner,$(FLOW_CORNERS),kse_partition_$(corner).lib kse_partition_$(corner).spef)
GRADE_TOP_FILES := final.v final.def final.odb final.gds chains.txt handoff.spef \
  $(foreach corner,$(FLOW_CORNERS),assens_kse_$(corner).spef)
GRADE_LEVEL_FILES := $(addprefix kse_partition/,$(GRADE_PARTITION_FILES)) $(addprefix assens_kse/,$(GRADE_TOP_FILES))
GRADE_PARTITION := $(GRADE_LEVELS)/kse_partition
GRADE_TOP := $(GRADE_LEVELS)/assens_kse

GRADE_LEVELS_SOURCE := $(abspath $(GRADE_FLOW_DIR)) sdc=$(GRADE_SDC)

ifneq ($(shell cat $(GRADE_LEVELS)/done 2> /dev/null),$(GRADE_LEVELS_SOURCE))
.PHONY: $(GRADE_LEVELS)/done
endif

$(GRADE_LEVELS)/done: $(addprefix $(GRADE_FLOW_DIR)/,$(GRADE_LEVEL_FILES))
	rm -rf $(GRADE_LEVELS) $(GRADE_DIR)/handoff
	mkdir -p $(GRADE_PARTITION) $(GRADE_TOP)
	for name in $(GRADE_LEVEL_FILES); do ln -s $(abspath $(GRADE_FLOW_DIR))/$$name $(GRADE_LEVELS)/$$name || exit 1; done
	echo "$(GRADE_LEVELS_SOURCE)" > $@

GRADE_PARTITION_LEFS := $(FLOW_LEFS_kse_partition)
GRADE_TOP_LEFS := $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef $(GRADE_PARTITION)/kse_partition.lef

GRADE_OWN_CHECKS := grade-flat-timing grade-digit-skew grade-clock-tree grade-scan-shift grade-reset-x \
  grade-floorplan-check grade-layout-check grade-final-cells grade-exceptions grade-check-scan grade-check-scan-test \
  grade-power-estimate
.PHONY: grade-checks $(GRADE_OWN_CHECKS) grade-scan-shift-kse_partition grade-scan-shift-assens_kse grade-handoff \
  grade-handoff-check grade-handoff-check-test

grade-checks: $(GRADE_OWN_CHECKS)

# Time the four partitions in the top at the grade's period, then the digit broadcast
grade-flat-timing: $(GRADE_LEVELS)/done $(HANDOFF_LIBERTY)
	$(TIMING_ENV) bash scripts/flat_timing.sh flat --flow-dir $(GRADE_LEVELS) $(GRADE_SDC_ARGS) --out $(GRADE_DIR)/timing/flat

grade-digit-skew: $(GRADE_LEVELS)/done $(HANDOFF_LIBERTY)
	$(TIMING_ENV) bash scripts/flat_timing.sh skew --flow-dir $(GRADE_LEVELS) $(GRADE_SDC_ARGS) --out $(GRADE_DIR)/timing/skew

# Report the clock trees of both levels against the aims of each setup and the grade's settings
grade-clock-tree: $(GRADE_LEVELS)/done $(foreach level,$(FLOW_LEVELS),$(call grade_settings,$(level)))
	$(TIMING_ENV) PYTHON=$(PYTHON) bash scripts/clock_tree.sh --flow-dir $(GRADE_LEVELS) $(GRADE_SDC_ARGS) \
	  --grade-settings $(GRADE_SETTINGS_DIR) --out $(GRADE_DIR)/clock_tree

# Shift through every chain of each level
grade-scan-shift: grade-scan-shift-kse_partition grade-scan-shift-assens_kse

grade-scan-shift-kse_partition grade-scan-shift-assens_kse: grade-scan-shift-%: $(GRADE_LEVELS)/done
	FLOW_DIR=$(CURDIR)/$(GRADE_LEVELS) PLATFORM_DIR=$(PLATFORM_DIR) bash scripts/scan_shift.sh $* \
	  $(addprefix --settings ,$(call grade_settings,$*)) \
	  $(addprefix --partition-settings ,$(call grade_settings,kse_partition)) --out $(CURDIR)/$(GRADE_DIR)/verify/scan/$*

# Check reset in four states, the partition from rtl/ and the top from ECO 1's patched copy
grade-reset-x: $(ECO1_DIR)/assens_kse_eco1.json
	$(RESET_X_ENV) bash scripts/check_reset_x.sh --only partition --out $(CURDIR)/$(GRADE_DIR)/verify/reset_x/partition
	$(RESET_X_ENV) bash scripts/check_reset_x.sh --only top --rtl $(CURDIR)/$(ECO1_SRC)/rtl \
	  --out $(CURDIR)/$(GRADE_DIR)/verify/reset_x/top

# Check the placed partition's floorplan and both final layouts
# The partition's utilization is judged at the floorplan, its spare cells counted, against the band of
# flow/kse_partition/setup.tcl, which the grade's settings file may replace.
grade-floorplan-check: $(GRADE_LEVELS)/done $(call grade_settings,kse_partition)
	$(PYTHON) scripts/check_floorplan.py kse_partition $(GRADE_PARTITION)/place.def \
	  --floorplan $(GRADE_PARTITION)/floorplan.def --settings $(call grade_settings,kse_partition) \
	  --lef $(FLOW_CELL_LEFS) $(GRADE_PARTITION_LEFS)

grade-layout-check: $(GRADE_LEVELS)/done $(foreach level,$(FLOW_LEVELS),$(call grade_settings,$(level)))
	$(PYTHON) scripts/check_floorplan.py kse_partition $(GRADE_PARTITION)/final.def --final \
	  --floorplan $(GRADE_PARTITION)/floorplan.def --settings $(call grade_settings,kse_partition) \
	  --lef $(FLOW_CELL_LEFS) $(GRADE_PARTITION_LEFS)
	$(PYTHON) scripts/check_floorplan.py assens_kse $(GRADE_TOP)/final.def --final \
	  --settings $(call grade_settings,assens_kse) --lef $(FLOW_CELL_LEFS) $(GRADE_TOP_LEFS)

# Report the final cells and SLVT share of each level, with the spares in a row of their own
grade-final-cells: $(GRADE_LEVELS)/done $(DONT_USE_TCL)
	mkdir -p $(GRADE_DIR)/cells
	set -o pipefail; $(PYTHON) scripts/cell_list.py report $(GRADE_PARTITION)/final.v --level kse_partition \
	  --macro fakeregfile_128x64 --spares spare_ --lef $(FLOW_CELL_LEFS) $(GRADE_PARTITION_LEFS) \
	  | tee $(GRADE_DIR)/cells/kse_partition.txt
	set -o pipefail; $(PYTHON) scripts/cell_list.py report $(GRADE_TOP)/final.v --level assens_kse \
	  --macro fakeram7_2048x39 --macro kse_partition --spares spare_ --lef $(FLOW_CELL_LEFS) $(GRADE_TOP_LEFS) \
	  | tee $(GRADE_DIR)/cells/assens_kse.txt

# Class the endpoints of every timing exception as crossing registers
grade-exceptions: $(GRADE_LEVELS)/done
	$(EXCEPTIONS_ENV) bash scripts/exceptions.sh --flow-dir $(GRADE_LEVELS) $(GRADE_SDC_ARGS) --out $(GRADE_DIR)/exceptions

# Check the scan chains of both levels against their final layouts
# Show the scan check fail on the grade partition's layout with a spare flop untied
grade-check-scan-test: $(GRADE_LEVELS)/done
	$(PYTHON) scripts/check_scan_test.py --chains $(GRADE_PARTITION)/chains.txt --def $(GRADE_PARTITION)/final.def \
	  --work $(GRADE_DIR)/check_scan_test --lef $(FLOW_CELL_LEFS) $(GRADE_PARTITION_LEFS)

grade-check-scan: $(GRADE_LEVELS)/done $(foreach level,$(FLOW_LEVELS),$(call grade_settings,$(level)))
	$(PYTHON) scripts/check_scan.py $(GRADE_PARTITION)/chains.txt $(GRADE_PARTITION)/final.def \
	  --settings $(call grade_settings,kse_partition) --lef $(FLOW_CELL_LEFS) $(GRADE_PARTITION_LEFS)
	$(PYTHON) scripts/check_scan.py $(GRADE_TOP)/chains.txt $(GRADE_TOP)/final.def \
	  --settings $(call grade_settings,assens_kse) --lef $(FLOW_CELL_LEFS) $(GRADE_TOP_LEFS)

# Estimate the partition's power on the workload, with the bench clocked at the constraints' period
# The limit stays the plan's 24 mW, from which the power mesh is sized, since the grade keeps the mesh.
GRADE_POWER_SDC = $(call grade_sdc,kse_partition,func)

grade-power-estimate: $(GRADE_LEVELS)/done $(GRADE_POWER_SDC)
	period=$$(awk '$$1 == "set" && $$2 == "clk_period" { print $$3 / 1000 }' $(GRADE_POWER_SDC)); \
	$(POWER_ENV) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=$(CURDIR)/$(GRADE_LEVELS) bash scripts/power_estimate.sh \
	  --sdc $(CURDIR)/$(GRADE_POWER_SDC) --period-ns "$$period" --out $(CURDIR)/$(GRADE_DIR)/verify/power

# Build the grade's hand-off set and read it back against the grade's sign-off runs
# The sub-make packs the layouts as the flow left them: the linked files are never remade.
GRADE_SIGNOFF_kse_partition ?= build/signoff/kse_partition_$(GRADE)
GRADE_SIGNOFF_assens_kse ?= build/signoff/assens_kse_$(GRADE)
GRADE_SIGNOFF_LEVELS := $(GRADE_DIR)/signoff_levels
GRADE_HANDOFF_SIGNED ?= kse_partition/kse_partition.gds=$(GRADE_FLOW_DIR)/kse_partition/final.gds \
  kse_partition/kse_partition.lef=$(GRADE_FLOW_DIR)/kse_partition/kse_partition.lef \
  $(foreach corner,$(FLOW_CORNERS),\
    kse_partition/kse_partition_$(corner).lib=$(GRADE_FLOW_DIR)/kse_partition/kse_partition_$(corner).lib) \
  assens_kse/assens_kse.gds=$(GRADE_FLOW_DIR)/assens_kse/final.gds
GRADE_HANDOFF_VARIABLES := FLOW_DIR=$(GRADE_LEVELS) \
  $(filter-out FLOW_DIR=% FLOW_SDC_% FLOW_SHIFT_SDC_%,$(GRADE_FLOW_VARIABLES)) \
  $(foreach level,$(FLOW_LEVELS),FLOW_SDC_$(level)=$(call grade_sdc,$(level),func) \
    FLOW_SHIFT_SDC_$(level)=$(call grade_sdc,$(level),shift) HANDOFF_SPARES_$(level)=$(HANDOFF_SPARE_PREFIX))
GRADE_HANDOFF_MAKE = $(MAKE) --no-print-directory $(GRADE_HANDOFF_VARIABLES) HANDOFF_DIR=$(GRADE_DIR)/handoff \
  HANDOFF_REPORTS="$(foreach level,$(FLOW_LEVELS),$(level)=$(GRADE_SIGNOFF_$(level))/report.json)" \
  HANDOFF_SIGNED="$(GRADE_HANDOFF_SIGNED)" \
  HANDOFF_CHECK_ARGS="--handoff-dir $(GRADE_DIR)/handoff --signoff-dir $(GRADE_SIGNOFF_LEVELS) \
    --flat-dir $(GRADE_DIR)/timing/flat --liberty-dir $(HANDOFF_LIBERTY_DIR) \
    $(foreach config,$(GRADE_CONFIGS),--config signoff/$(config).toml)" \
  HANDOFF_CHECK_OUT=$(GRADE_DIR)/handoff_check $(addprefix -o $(GRADE_LEVELS)/,$(GRADE_LEVEL_FILES))

grade-handoff: $(GRADE_LEVELS)/done
	$(GRADE_HANDOFF_MAKE) handoff

grade-handoff-check grade-handoff-check-test: $(GRADE_LEVELS)/done $(GRADE_DESIGNS)
	rm -rf $(GRADE_SIGNOFF_LEVELS)
	mkdir -p $(GRADE_SIGNOFF_LEVELS)
	$(foreach level,$(FLOW_LEVELS),ln -s $(abspath $(GRADE_SIGNOFF_$(level))) $(GRADE_SIGNOFF_LEVELS)/$(level);)
	$(GRADE_HANDOFF_MAKE) HANDOFF_CHECK_TEST_OUT=$(GRADE_DIR)/handoff_check_test HANDOFF_OTHER_CONFIG=signoff/kse_partition.toml \
	  $(patsubst grade-%,%,$@)

# Each grade's hand-off test gives the partition SDCs at the other grade's period: the 1.06 GHz set takes the
# grade's, and the grade's set the 1.06 GHz grade's (943 ps).
HANDOFF_OTHER_CONFIG ?= signoff/kse_partition_$(GRADE).toml
handoff-check-test: $(GRADE_DIR)/kse_partition.json
