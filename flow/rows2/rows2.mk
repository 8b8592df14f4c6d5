# Layout of the two-row derivative, by the shared rules on its netlists and settings, in folders of its own

ROWS2_FLOW_DIR := build/flow_$(ROWS2)
ROWS2_SETTINGS_DIR := flow/$(ROWS2)
ROWS2_PIN_REFERENCE := build/flow/assens_kse/floorplan.def
ROWS2_BUMPS := signoff/assens_kse_$(ROWS2).bumps.toml

ROWS2_FLOW_VARIABLES := FLOW_DIR=$(ROWS2_FLOW_DIR) \
  $(foreach level,kse_partition assens_kse,FLOW_NETLIST_$(level)=$(ROWS2_SYNTH_DIR)/$(level)/synth.v \
    FLOW_SDC_$(level)=constraints/$(level).func.sdc FLOW_SHIFT_SDC_$(level)=constraints/$(level).shift.sdc \
    FLOW_GRADE_SETTINGS_$(level)=$(ROWS2_SETTINGS_DIR)/$(level).tcl) \
  FLOW_GRADE_INPUTS_assens_kse=$(ROWS2_PIN_REFERENCE) FLOW_PICTURE_BUMPS_assens_kse=$(ROWS2_BUMPS)
ROWS2_MAKE = $(MAKE) --no-print-directory $(ROWS2_FLOW_VARIABLES)

.PHONY: rows2-outline rows2-outline-check rows2-outline-test rows2-place rows2-partition rows2-partition-views rows2-top rows2-flow rows2-bumps rows2-bumps-check

# Derive both outlines from the partition's synthesized netlist, and compare them with the frozen settings
ROWS2_OUTLINE_INPUTS = --netlist $(ROWS2_SYNTH_DIR)/kse_partition/synth.v \
  --lef $(filter-out %asap7_tech_1x_201209.lef,$(FLOW_CELL_LEFS)) $(FLOW_LEFS_kse_partition) $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef \
  --tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef --group flow/lib/spare_group.tcl
ROWS2_OUTLINE_ARGS = $(ROWS2_OUTLINE_INPUTS) --partition-settings flow/kse_partition/setup.tcl $(ROWS2_SETTINGS_DIR)/kse_partition.tcl \
  --top-settings flow/assens_kse/setup.tcl $(ROWS2_SETTINGS_DIR)/assens_kse.tcl

rows2-outline: $(ROWS2_SYNTH_DIR)/kse_partition/synth.v
	$(PYTHON) scripts/derive_outline.py $(ROWS2_OUTLINE_ARGS)

rows2-outline-check: $(ROWS2_SYNTH_DIR)/kse_partition/synth.v
	$(PYTHON) scripts/derive_outline.py $(ROWS2_OUTLINE_ARGS) --check

# Each step waits for the one before, and for the netlists and the pin reference, which this make builds
rows2-place: $(ROWS2_SYNTH_DIR)/kse_partition/synth.v
	$(ROWS2_MAKE) $(ROWS2_FLOW_DIR)/kse_partition/place.odb

rows2-partition: rows2-place
	$(ROWS2_MAKE) flow-partition

# The partition's timing views alone, which the top's floorplan and placement read. CI stops here, without the
# GDS merge, which needs the layout viewer's Python.
ROWS2_PARTITION_VIEWS := $(foreach corner,$(FLOW_CORNERS),$(ROWS2_FLOW_DIR)/kse_partition/kse_partition_$(corner).lib)

rows2-partition-views: rows2-place
	$(ROWS2_MAKE) $(ROWS2_PARTITION_VIEWS)

rows2-top: rows2-partition $(ROWS2_SYNTH_DIR)/assens_kse/synth.v $(ROWS2_PIN_REFERENCE)
	$(ROWS2_MAKE) flow-top

rows2-flow: rows2-top

$(eval $(call sub_flow_files,$(ROWS2_FLOW_DIR),rows2-place,rows2-partition,rows2-top))

# any flow target of the derivative, as rows2-flow-TARGET
rows2-flow-%:
	$(ROWS2_MAKE) $*

# The partition's abstract and timing views as committed, which sign-off compares with the ones just built. The
# writer's stamp line gives way to the project's note.
ROWS2_VIEWS_DIR := derivatives/$(ROWS2)/views
ROWS2_VIEW_NAMES := kse_partition.lef $(foreach corner,$(FLOW_CORNERS),kse_partition_$(corner).lib)
ROWS2_BUILT_VIEWS := $(addprefix $(ROWS2_DIR)/views/,$(ROWS2_VIEW_NAMES))

$(ROWS2_BUILT_VIEWS): $(ROWS2_DIR)/views/%: $(ROWS2_FLOW_DIR)/kse_partition/% scripts/committed_view.py
	$(PYTHON) scripts/committed_view.py $< $@ rows2-views

.PHONY: rows2-views
rows2-views: $(ROWS2_BUILT_VIEWS)
	mkdir -p $(ROWS2_VIEWS_DIR)
	cp $(ROWS2_BUILT_VIEWS) $(ROWS2_VIEWS_DIR)/

# The bump map of the derivative's top, as its floorplan writes it from the built grid
rows2-bumps: rows2-partition-views $(ROWS2_SYNTH_DIR)/assens_kse/synth.v $(ROWS2_PIN_REFERENCE)
	$(ROWS2_MAKE) $(ROWS2_FLOW_DIR)/assens_kse/floorplan.odb
	cp $(ROWS2_FLOW_DIR)/assens_kse/bumps.toml $(ROWS2_BUMPS)

rows2-bumps-check: rows2-partition-views $(ROWS2_SYNTH_DIR)/assens_kse/synth.v $(ROWS2_PIN_REFERENCE)
	$(ROWS2_MAKE) $(ROWS2_FLOW_DIR)/assens_kse/floorplan.odb
	cmp $(ROWS2_FLOW_DIR)/assens_kse/bumps.toml $(ROWS2_BUMPS) && echo "rows2: $(ROWS2_BUMPS) is the floorplan's bump map"

# the derivative's feed points against its grid's via stacks
IR_TRACE_BUMPS_assens_kse_$(ROWS2) := $(ROWS2_BUMPS)

.PHONY: rows2-ir-sources-check
rows2-ir-sources-check: rows2-bumps-check scripts/ir_sources.py
	$(PYTHON) scripts/ir_sources.py check --def $(ROWS2_FLOW_DIR)/assens_kse/floorplan.def --bumps $(ROWS2_BUMPS)

# picture of the derivative's routed top
.PHONY: rows2-picture
rows2-picture: rows2-top
	$(ROWS2_MAKE) $(ROWS2_FLOW_DIR)/assens_kse/routed.png
	@test $$(stat -c %s $(ROWS2_FLOW_DIR)/assens_kse/routed.png) -lt 200000 || { echo "rows2: the picture is 200 KB or more"; exit 1; }
	cp $(ROWS2_FLOW_DIR)/assens_kse/routed.png doc/img/assens_kse_$(ROWS2)_routed.png

# The outline check seen to fail on a wider partition, a partition off its step, a partition too low for the
# buffers and a missing netlist
rows2-outline-test: $(ROWS2_SYNTH_DIR)/kse_partition/synth.v
	bash scripts/derive_outline_test.sh build/$(ROWS2)/outline_test $(ROWS2_OUTLINE_INPUTS)

# Own checks of the derivative's layouts, by the speed grade's rules on the derivative's folders and settings
# The derivative takes the product's constraints, so GRADE_SDC is empty, and its flow is its own, which the grade's
# rules must not start. Its partition needs six spare groups where the grade's needs seven or eight.
ROWS2_GRADE_MAKE = $(MAKE) --no-print-directory GRADE=$(ROWS2) GRADE_SDC= GRADE_SETTINGS_DIR=$(ROWS2_SETTINGS_DIR) GRADE_SUB_FLOW= \
  GRADE_DESIGNS="$(ROWS2_DESIGNS)" SPARE_GROUPS_kse_partition="6 8"
ROWS2_GRADE_CHECKS := flat-timing digit-skew clock-tree scan-shift floorplan-check layout-check final-cells exceptions \
  check-scan
ROWS2_OWN_CHECKS := $(addprefix rows2-,$(ROWS2_GRADE_CHECKS)) rows2-spare-check-partition rows2-spare-check-top \
  rows2-reset-x rows2-bumps-check rows2-ir-sources-check rows2-outline-check rows2-handoff-check
.PHONY: rows2-checks $(ROWS2_OWN_CHECKS)

rows2-checks: $(ROWS2_OWN_CHECKS)

$(addprefix rows2-,$(ROWS2_GRADE_CHECKS)): rows2-%:
	$(ROWS2_GRADE_MAKE) grade-$*

rows2-spare-check-partition rows2-spare-check-top: rows2-%:
	$(ROWS2_GRADE_MAKE) $*

# Check reset in four states, both levels from the derivative's patched copy
rows2-reset-x: $(ROWS2_DESIGNS)
	$(RESET_X_ENV) bash scripts/check_reset_x.sh --rtl $(CURDIR)/$(ROWS2_SRC)/rtl --out $(CURDIR)/$(ROWS2_DIR)/verify/reset_x

# Sign-off's early checks on both placed derivative levels
.PHONY: rows2-early rows2-function-top rows2-ci
rows2-early: $(ROWS2_DESIGNS) rows2-partition-views $(ROWS2_SYNTH_DIR)/assens_kse/synth.v $(ROWS2_PIN_REFERENCE)
	$(ROWS2_MAKE) $(ROWS2_FLOW_DIR)/assens_kse/place.def
	for level in kse_partition assens_kse; do \
	  signoff run signoff/$${level}_$(ROWS2).toml --early $(ROWS2_FLOW_DIR)/$$level/place.def \
	    --out build/signoff/$${level}_$(ROWS2).early || exit 1; \
	done

# Sign-off's lock, design and bench checks on the derivative's top
rows2-function-top: $(ROWS2_DESIGNS)
	signoff run signoff/assens_kse_$(ROWS2).toml --only lock,design,bench -j 4 --out build/signoff/assens_kse_$(ROWS2).function

# what CI runs of the derivative: its cases against the model, the top's function, both levels placed with
# sign-off's early checks, the frozen outlines and bump map against their derivations
rows2-ci: rows2-cases-check rows2-function-top rows2-early rows2-outline-check rows2-outline-test rows2-bumps-check \
  rows2-ir-sources-check

# The worst setup path at SS of each path class, by the grade's first-pass session on the derivative's layouts
.PHONY: rows2-path-classes
rows2-path-classes: rows2-top
	$(MAKE) --no-print-directory grade-first-pass FIRST_PASS_DIR=$(ROWS2_DIR)/path_classes FIRST_PASS_RECORD= \
	  FIRST_PASS_PARTITION_DIR=$(ROWS2_FLOW_DIR)/kse_partition FIRST_PASS_TOP_DIR=$(ROWS2_FLOW_DIR)/assens_kse \
	  FIRST_PASS_PARTITION_SDC=constraints/kse_partition.func.sdc FIRST_PASS_TOP_SDC=constraints/assens_kse.func.sdc

# The port paths that were thin in the product and the 1.2 GHz grade, setup at SS and hold at FF, with the hold
# buffers on each
THIN_PATHS_FLOW_DIR ?= $(ROWS2_FLOW_DIR)
THIN_PATHS_OUT ?= $(ROWS2_DIR)/thin_paths
THIN_PATHS_SDC_SUFFIX ?=

.PHONY: rows2-thin-paths
rows2-thin-paths:
	@mkdir -p $(THIN_PATHS_OUT)
	for level in kse_partition assens_kse; do for corner in SS FF; do \
	  THIN_LEVEL=$$level THIN_CORNER=$$corner THIN_FLOW_DIR=$(abspath $(THIN_PATHS_FLOW_DIR)) \
	    THIN_SDC=$(abspath constraints/$${level}$(THIN_PATHS_SDC_SUFFIX).func.sdc) THIN_OUT=$(abspath $(THIN_PATHS_OUT)) \
	    PLATFORM_DIR=$(PLATFORM_DIR) TIMING_THREADS=4 $(PNR) -exit $(abspath scripts/thin_paths.tcl) \
	    > $(THIN_PATHS_OUT)/$${level}_$$corner.log 2>&1; status=$$?; grep '^thin: ' $(THIN_PATHS_OUT)/$${level}_$$corner.log; \
	  [ $$status = 0 ] || exit 1; \
	done; done

-include flow/$(ROWS2)/handoff.mk
