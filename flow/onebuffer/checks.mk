# Own checks of the one-buffer derivative

# layout folders, as the derivative's flow rules name them
ONEBUFFER_FLOW_DIR ?= build/flow_$(ONEBUFFER)
ONEBUFFER_SETTINGS_DIR ?= flow/$(ONEBUFFER)
ONEBUFFER_PARTITION_DIR ?= build/flow/kse_partition
ONEBUFFER_BUMPS ?= signoff/assens_kse_$(ONEBUFFER).bumps.toml

# Take the top from ONEBUFFER_TOP_SOURCE and the released partition from ONEBUFFER_PARTITION_SOURCE
# Either can point at a copy of another layout, so that the rules run before the derivative's own layout is built.
ONEBUFFER_TOP_SOURCE ?= $(ONEBUFFER_FLOW_DIR)/assens_kse
ONEBUFFER_PARTITION_SOURCE ?= $(ONEBUFFER_PARTITION_DIR)
ONEBUFFER_CHECK_DIR := $(ONEBUFFER_DIR)/checks
ONEBUFFER_LEVELS := $(ONEBUFFER_CHECK_DIR)/levels
ONEBUFFER_PARTITION := $(ONEBUFFER_LEVELS)/kse_partition
ONEBUFFER_TOP := $(ONEBUFFER_LEVELS)/assens_kse
ONEBUFFER_PARTITION_FILES := final.v final.def final.odb final.gds chains.txt handoff.spef kse_partition.lef \
  $(foreach corner,$(FLOW_CORNERS),kse_partition_$(corner).lib kse_partition_$(corner).spef)
ONEBUFFER_TOP_FILES := final.v final.def final.odb final.gds chains.txt floorplan.def place.def handoff.spef \
  $(foreach corner,$(FLOW_CORNERS),assens_kse_$(corner).spef)
ONEBUFFER_LEVEL_FILES := $(addprefix kse_partition/,$(ONEBUFFER_PARTITION_FILES)) \
  $(addprefix assens_kse/,$(ONEBUFFER_TOP_FILES))
ONEBUFFER_TOP_SETTINGS := flow/assens_kse/setup.tcl $(ONEBUFFER_SETTINGS_DIR)/assens_kse.tcl
ONEBUFFER_TOP_LEFS := $(FLOW_CELL_LEFS) $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef $(ONEBUFFER_PARTITION)/kse_partition.lef

# Link each final file into the folder that the checks read
# The layouts are no prerequisites, so that no check starts a flow or remakes a released file. The links, the
# hand-off set and the views that it writes are made again whenever a source file's size or date moves, which
# the links' own dates would hide.
.PHONY: onebuffer-levels
onebuffer-levels:
	@set -e; \
	sources="$(foreach name,$(ONEBUFFER_PARTITION_FILES),kse_partition/$(name)=$(abspath $(ONEBUFFER_PARTITION_SOURCE))/$(name)) \
	  $(foreach name,$(ONEBUFFER_TOP_FILES),assens_kse/$(name)=$(abspath $(ONEBUFFER_TOP_SOURCE))/$(name))"; \
	missing=0; \
	for pair in $$sources; do \
	  [ -f "$${pair#*=}" ] || { echo "onebuffer: $${pair#*=} not found"; missing=1; }; \
	done; \
	[ $$missing = 0 ] || { echo "onebuffer: the layout's final files are missing"; exit 1; }; \
	stamp=$$(for pair in $$sources; do stat -L -c '%n %s %Y' "$${pair#*=}"; done | sha1sum | cut -d' ' -f1); \
	if [ "$$(cat $(ONEBUFFER_LEVELS)/stamp 2> /dev/null)" != "$$stamp" ]; then \
	  rm -rf $(ONEBUFFER_LEVELS) $(ONEBUFFER_HANDOFF); \
	  mkdir -p $(ONEBUFFER_PARTITION) $(ONEBUFFER_TOP); \
	  for pair in $$sources; do ln -s "$${pair#*=}" $(ONEBUFFER_LEVELS)/$${pair%%=*}; done; \
	  echo "$$stamp" > $(ONEBUFFER_LEVELS)/stamp; \
	  echo "onebuffer: linked the top of $(ONEBUFFER_TOP_SOURCE) and the partition of $(ONEBUFFER_PARTITION_SOURCE)"; \
	fi

# The bump map and drop-source checks belong to the layout's rules, and fail here where those are missing.
ONEBUFFER_CHECKS := onebuffer-scan-shift onebuffer-reset-x onebuffer-flat-timing onebuffer-digit-skew \
  onebuffer-clock-tree onebuffer-floorplan-check onebuffer-layout-check onebuffer-check-scan onebuffer-spare-check \
  onebuffer-final-cells onebuffer-exceptions
ONEBUFFER_OWN_CHECKS := $(ONEBUFFER_CHECKS) onebuffer-bumps-check onebuffer-ir-sources-check onebuffer-handoff-check
.PHONY: onebuffer-checks $(ONEBUFFER_CHECKS)

onebuffer-checks: $(ONEBUFFER_OWN_CHECKS)

# Shift through the top's six chains and the partitions' 44
onebuffer-scan-shift: onebuffer-levels
	FLOW_DIR=$(CURDIR)/$(ONEBUFFER_LEVELS) PLATFORM_DIR=$(PLATFORM_DIR) bash scripts/scan_shift.sh assens_kse \
	  $(addprefix --settings ,$(ONEBUFFER_TOP_SETTINGS)) --partition-settings flow/kse_partition/setup.tcl \
	  --out $(CURDIR)/$(ONEBUFFER_CHECK_DIR)/scan

# Check reset in four states, the top from the derivative's patched copy
onebuffer-reset-x: $(ONEBUFFER_DESIGN)
	$(RESET_X_ENV) bash scripts/check_reset_x.sh --only top --rtl $(CURDIR)/$(ONEBUFFER_SRC)/rtl \
	  --out $(CURDIR)/$(ONEBUFFER_CHECK_DIR)/reset_x

# Time the released partition's four copies in the top, then the digit broadcast
onebuffer-flat-timing: onebuffer-levels $(HANDOFF_LIBERTY)
	$(TIMING_ENV) bash scripts/flat_timing.sh flat --flow-dir $(ONEBUFFER_LEVELS) --out $(ONEBUFFER_CHECK_DIR)/timing/flat

onebuffer-digit-skew: onebuffer-levels $(HANDOFF_LIBERTY)
	$(TIMING_ENV) bash scripts/flat_timing.sh skew --flow-dir $(ONEBUFFER_LEVELS) --out $(ONEBUFFER_CHECK_DIR)/timing/skew

# Report the top's clock tree against the aims of its setup and the derivative's settings
onebuffer-clock-tree: onebuffer-levels
	$(TIMING_ENV) PYTHON=$(PYTHON) bash scripts/clock_tree.sh --flow-dir $(ONEBUFFER_LEVELS) --levels assens_kse \
	  --grade-settings $(ONEBUFFER_SETTINGS_DIR) --out $(ONEBUFFER_CHECK_DIR)/clock_tree

# Check the placed top's floorplan and the final layout
onebuffer-floorplan-check: onebuffer-levels
	$(PYTHON) scripts/check_floorplan.py assens_kse $(ONEBUFFER_TOP)/place.def --floorplan $(ONEBUFFER_TOP)/floorplan.def \
	  --settings $(ONEBUFFER_TOP_SETTINGS) --lef $(ONEBUFFER_TOP_LEFS)

onebuffer-layout-check: onebuffer-levels
	$(PYTHON) scripts/check_floorplan.py assens_kse $(ONEBUFFER_TOP)/final.def --final \
	  --settings $(ONEBUFFER_TOP_SETTINGS) --lef $(ONEBUFFER_TOP_LEFS)

# Check the top's scan chains against its final layout
onebuffer-check-scan: onebuffer-levels
	$(PYTHON) scripts/check_scan.py $(ONEBUFFER_TOP)/chains.txt $(ONEBUFFER_TOP)/final.def \
	  --settings $(ONEBUFFER_TOP_SETTINGS) --lef $(ONEBUFFER_TOP_LEFS)

# Check the top's spare groups by the release 1.4 rules
ONEBUFFER_SPARE_DIR := $(ONEBUFFER_CHECK_DIR)/spares

onebuffer-spare-check: onebuffer-levels
	@mkdir -p $(ONEBUFFER_SPARE_DIR)
	$(SPARE_CHECK) base $(ONEBUFFER_TOP)/final.def --label $(ONEBUFFER_CONFIG) --lef $(ONEBUFFER_TOP_LEFS) \
	  --group $(SPARE_GROUP) --settings $(ONEBUFFER_TOP_SETTINGS) --groups $(SPARE_GROUPS_assens_kse) \
	  --max-area $(SPARE_AREA_assens_kse) --ring u_ring. \
	  --csv $(ONEBUFFER_SPARE_DIR)/$(ONEBUFFER_CONFIG).csv | tee $(ONEBUFFER_SPARE_DIR)/$(ONEBUFFER_CONFIG).txt

# Report the top's final cells and SLVT share, with the spares in a row of their own
onebuffer-final-cells: onebuffer-levels $(DONT_USE_TCL)
	@mkdir -p $(ONEBUFFER_CHECK_DIR)/cells
	set -o pipefail; $(PYTHON) scripts/cell_list.py report $(ONEBUFFER_TOP)/final.v --level assens_kse \
	  --macro fakeram7_2048x39 --macro kse_partition --spares $(HANDOFF_SPARE_PREFIX) --lef $(ONEBUFFER_TOP_LEFS) \
	  | tee $(ONEBUFFER_CHECK_DIR)/cells/assens_kse.txt

# Class the endpoints of every timing exception as crossing registers
onebuffer-exceptions: onebuffer-levels
	$(EXCEPTIONS_ENV) bash scripts/exceptions.sh --flow-dir $(ONEBUFFER_LEVELS) --out $(ONEBUFFER_CHECK_DIR)/exceptions

# Port slack on the views against flat timing, and the clock arrival by register group
# The layout's rules are no prerequisites, as for every check here. The global-route stage is read from the
# flow folder, where the routing step keeps it, to judge a change before detailed routing.
PORT_GAP_ENV = $(TIMING_ENV) STA='$(HANDOFF_STA)'
.PHONY: onebuffer-port-gap onebuffer-port-gap-global-route port-gap port-gap-test
onebuffer-port-gap: onebuffer-levels $(HANDOFF_LIBERTY)
	$(PORT_GAP_ENV) bash scripts/port_gap.sh --top-dir $(ONEBUFFER_TOP) --partition-dir $(ONEBUFFER_PARTITION) \
	  --out $(ONEBUFFER_CHECK_DIR)/port_gap

onebuffer-port-gap-global-route: $(HANDOFF_LIBERTY)
	$(PORT_GAP_ENV) bash scripts/port_gap.sh --top-dir $(ONEBUFFER_FLOW_DIR)/assens_kse \
	  --partition-dir $(ONEBUFFER_PARTITION_DIR) --stage global_route --out $(ONEBUFFER_CHECK_DIR)/port_gap_global_route

# the same on the product's top, for comparison
port-gap: $(HANDOFF_LIBERTY)
	$(PORT_GAP_ENV) bash scripts/port_gap.sh --top-dir build/flow/assens_kse --partition-dir build/flow/kse_partition \
	  --out build/timing/port_gap

# Show the comparison fail where a stage's netlist or a partition's view is missing
port-gap-test: $(HANDOFF_LIBERTY)
	$(PORT_GAP_ENV) bash scripts/port_gap_test.sh build/flow/assens_kse build/flow/kse_partition build/verify/port_gap_test
