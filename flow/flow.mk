# Layout flow

FLOW_DIR ?= build/flow
FLOW_NUM_CORES ?= 4
FLOW_CELL_LIST ?= build/cells/dont_use.txt
FLOW_PICTURE_PYTHON ?= $(PYTHON_EXE)
FLOW_GDS_PYTHON ?= $(PYTHON_EXE)
FLOW_PICTURE_WIDTH ?= 600

FLOW_LEVELS := kse_partition assens_kse

# a speed grade's own settings, read after each level's setup, and files that they read; none for the 1.06 GHz grade
FLOW_GRADE_SETTINGS_kse_partition ?=
FLOW_GRADE_SETTINGS_assens_kse ?=
FLOW_GRADE_INPUTS_kse_partition ?=
FLOW_GRADE_INPUTS_assens_kse ?=
FLOW_LIB := $(filter-out flow/lib/top_% flow/lib/eco.tcl,$(wildcard flow/lib/*.tcl))
FLOW_ECO_LIB := flow/lib/eco.tcl
FLOW_CELL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)

# partition inputs and views
FLOW_NETLIST_kse_partition ?= build/synth/kse_partition/synth.v
FLOW_SDC_kse_partition ?= constraints/kse_partition.func.sdc
FLOW_LEFS_kse_partition := $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
FLOW_LIBS_kse_partition := $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
FLOW_SHIFT_SDC_kse_partition ?= constraints/kse_partition.shift.sdc
FLOW_CORNERS := SS TT FF
FLOW_REPAIR_CORNERS := SS FF
FLOW_VIEWS_kse_partition :=
FLOW_PICTURE_LAYERS_kse_partition := OUTLINE M4.PIN M6
FLOW_PICTURE_BUMPS_kse_partition :=

# top inputs, with the partition as a block
FLOW_NETLIST_assens_kse ?= build/synth/assens_kse/synth.v
FLOW_SDC_assens_kse ?= constraints/assens_kse.func.sdc
FLOW_LEFS_assens_kse := $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef $(FLOW_DIR)/kse_partition/kse_partition.lef
FLOW_LIBS_assens_kse := $(PLATFORM_DIR)/lib/NLDM/fakeram7_2048x39.lib
FLOW_SHIFT_SDC_assens_kse ?= constraints/assens_kse.shift.sdc
FLOW_VIEWS_assens_kse :=
FLOW_PICTURE_LAYERS_assens_kse := OUTLINE M5.PIN
FLOW_PICTURE_BUMPS_assens_kse := signoff/assens_kse.bumps.toml

# run one stage of one level at one corner, with its log beside its results
define flow_stage
	@mkdir -p $(FLOW_DIR)/$(1)
	@echo "flow: $(1) $(2) at $(3), log in $(FLOW_DIR)/$(1)/$(2)$(4).log"
	@test -n "$(PNR)" -a -n "$(PLATFORM_DIR)" || { echo "flow: PNR or PLATFORM_DIR is not set (tools/tools.mk)"; exit 1; }
	@PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(FLOW_NUM_CORES) RESULTS_DIR=$(FLOW_DIR)/$(1) CORNER="$(3)" \
	  NETLIST_FILE=$(FLOW_NETLIST_$(1)) SDC_FILE=$(FLOW_SDC_$(1)) SHIFT_SDC_FILE=$(FLOW_SHIFT_SDC_$(1)) \
	  DONT_USE_FILE=$(FLOW_CELL_LIST) GRADE_SETTINGS=$(FLOW_GRADE_SETTINGS_$(1)) \
	  PNR_HOLD_MISSED_ONLY="$(PNR_HOLD_MISSED_ONLY)" \
	  ADDITIONAL_LEFS="$(FLOW_LEFS_$(1))" ADDITIONAL_LIBS="$(FLOW_LIBS_$(1))" \
	  $(PNR) -exit flow/$(1)/$(2).tcl > $(FLOW_DIR)/$(1)/$(2)$(4).log 2>&1 \
	  || { tail -n 20 $(FLOW_DIR)/$(1)/$(2)$(4).log; echo "flow: $(1) $(2) failed"; exit 1; }
endef

define flow_level
$(FLOW_DIR)/$(1)/floorplan.odb $(FLOW_DIR)/$(1)/floorplan.def &: flow/$(1)/floorplan.tcl flow/$(1)/setup.tcl \
    $(FLOW_GRADE_SETTINGS_$(1)) $(FLOW_GRADE_INPUTS_$(1)) $(FLOW_LIB) $(FLOW_NETLIST_$(1)) $(FLOW_SDC_$(1)) $(FLOW_CELL_LIST) $(FLOW_LEFS_$(1)) $(FLOW_LIBS_$(1))
	$$(call flow_stage,$(1),floorplan,SS)

$(FLOW_DIR)/$(1)/place.odb $(FLOW_DIR)/$(1)/place.def $(FLOW_VIEWS_$(1)) &: $(FLOW_DIR)/$(1)/floorplan.odb \
    flow/$(1)/place.tcl flow/$(1)/setup.tcl $(FLOW_GRADE_SETTINGS_$(1)) $(FLOW_LIB) $(FLOW_SDC_$(1)) $(FLOW_CELL_LIST)
	$$(call flow_stage,$(1),place,SS)

$(FLOW_DIR)/$(1)/placed.png: $(FLOW_DIR)/$(1)/place.def flow/lib/picture.py $(FLOW_PICTURE_BUMPS_$(1))
	QT_QPA_PLATFORM=offscreen $(FLOW_PICTURE_PYTHON) flow/lib/picture.py --def $$< --out $$@ \
	  --lef $(FLOW_CELL_LEFS) $(FLOW_LEFS_$(1)) --layers $(FLOW_PICTURE_LAYERS_$(1)) --width $(FLOW_PICTURE_WIDTH) \
	  $(if $(FLOW_PICTURE_BUMPS_$(1)),--bumps $(FLOW_PICTURE_BUMPS_$(1)))

doc/img/$(1)_placed.png: $(FLOW_DIR)/$(1)/placed.png
	@test $$$$(stat -c %s $$<) -lt 200000 || { echo "flow: $$< is 200 KB or more"; exit 1; }
	cp $$< $$@

flow-check-$(1): $(FLOW_DIR)/$(1)/place.def $(FLOW_DIR)/$(1)/floorplan.def $(FLOW_LEFS_$(1))
	$(PYTHON) scripts/check_floorplan.py $(1) $(FLOW_DIR)/$(1)/place.def --settings flow/$(1)/setup.tcl \
	  --floorplan $(FLOW_DIR)/$(1)/floorplan.def \
	  --lef $(FLOW_CELL_LEFS) $(FLOW_LEFS_$(1))
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_level,$(level))))

# partition back end: scan chains, clock tree, routing, fill, GDS and views
PARTITION_DIR := $(FLOW_DIR)/kse_partition
PARTITION_INPUTS := flow/kse_partition/setup.tcl $(FLOW_GRADE_SETTINGS_kse_partition) $(FLOW_LIB) $(FLOW_CELL_LIST) $(FLOW_SDC_kse_partition)
PARTITION_GDS := $(foreach flavour,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

$(PARTITION_DIR)/scan.odb $(PARTITION_DIR)/scan.def $(PARTITION_DIR)/chains.txt &: $(PARTITION_DIR)/place.odb \
    flow/kse_partition/scan.tcl $(PARTITION_INPUTS)
	$(call flow_stage,kse_partition,scan,SS)

$(PARTITION_DIR)/cts.odb $(PARTITION_DIR)/cts.def &: $(PARTITION_DIR)/scan.odb flow/kse_partition/cts.tcl \
    $(PARTITION_INPUTS) $(FLOW_SHIFT_SDC_kse_partition)
	$(call flow_stage,kse_partition,cts,$(FLOW_REPAIR_CORNERS))

$(PARTITION_DIR)/route.odb $(PARTITION_DIR)/route.def &: $(PARTITION_DIR)/cts.odb flow/kse_partition/route.tcl \
    $(PARTITION_INPUTS) $(FLOW_SHIFT_SDC_kse_partition)
	$(call flow_stage,kse_partition,route,$(FLOW_REPAIR_CORNERS))

$(PARTITION_DIR)/eco.odb $(PARTITION_DIR)/eco.def &: $(PARTITION_DIR)/route.odb flow/kse_partition/eco.tcl \
    $(FLOW_ECO_LIB) $(PARTITION_INPUTS) $(FLOW_SHIFT_SDC_kse_partition)
	$(call flow_stage,kse_partition,eco,$(FLOW_REPAIR_CORNERS))

$(PARTITION_DIR)/final.odb $(PARTITION_DIR)/final.def $(PARTITION_DIR)/final.v $(PARTITION_DIR)/kse_partition.lef &: \
    $(PARTITION_DIR)/eco.odb flow/kse_partition/final.tcl $(PARTITION_INPUTS) $(FLOW_SHIFT_SDC_kse_partition)
	$(call flow_stage,kse_partition,final,$(FLOW_REPAIR_CORNERS))

$(PARTITION_DIR)/final.gds: $(PARTITION_DIR)/final.def flow/lib/gds.py
	@echo "flow: kse_partition gds, log in $(PARTITION_DIR)/gds.log"
	$(FLOW_GDS_PYTHON) flow/lib/gds.py --def $< --out $@ --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(FLOW_CELL_LEFS) $(FLOW_LEFS_kse_partition) --gds $(PARTITION_GDS) --allow-empty 'fake.*' \
	  > $(PARTITION_DIR)/gds.log 2>&1 || { tail -n 20 $(PARTITION_DIR)/gds.log; exit 1; }
	@tail -n 3 $(PARTITION_DIR)/gds.log

# partition timing views, one session a corner, on the final layout's extracted parasitics
$(PARTITION_DIR)/kse_partition_%.lib: $(PARTITION_DIR)/final.odb $(PARTITION_DIR)/handoff.spef \
    flow/kse_partition/views.tcl $(PARTITION_INPUTS)
	$(call flow_stage,kse_partition,views,$*,_$*)

# parasitics of each corner for the own checks
# The kit has one set of extraction rules, so every corner takes the same extraction, the one that the
# hand-off set carries.
$(foreach corner,$(FLOW_CORNERS),$(PARTITION_DIR)/kse_partition_$(corner).spef): $(PARTITION_DIR)/kse_partition_%.spef: \
    $(PARTITION_DIR)/handoff.spef
	cp $< $@

$(PARTITION_DIR)/routed.png: $(PARTITION_DIR)/final.def flow/lib/picture.py
	QT_QPA_PLATFORM=offscreen $(FLOW_PICTURE_PYTHON) flow/lib/picture.py --def $< --out $@ \
	  --lef $(FLOW_CELL_LEFS) $(FLOW_LEFS_kse_partition) --layers OUTLINE M4.PIN M6 --width $(FLOW_PICTURE_WIDTH)

doc/img/kse_partition_routed.png: $(PARTITION_DIR)/routed.png
	@test $$(stat -c %s $<) -lt 200000 || { echo "flow: $< is 200 KB or more"; exit 1; }
	cp $< $@

.PHONY: flow-scan flow-cts flow-route flow-eco flow-final flow-gds flow-views flow-partition flow-check-scan \
  flow-check-scan-test eco-test

flow-scan: $(PARTITION_DIR)/scan.odb
flow-cts: $(PARTITION_DIR)/cts.odb
flow-route: $(PARTITION_DIR)/route.odb
flow-eco: $(PARTITION_DIR)/eco.odb
flow-final: $(PARTITION_DIR)/final.odb
flow-gds: $(PARTITION_DIR)/final.gds
flow-views: $(foreach corner,$(FLOW_CORNERS),$(PARTITION_DIR)/kse_partition_$(corner).lib $(PARTITION_DIR)/kse_partition_$(corner).spef)
flow-partition: flow-gds flow-views

# ECO repair on a damaged copy of the routed partition, in a folder of its own
ECO_TEST_DIR ?= $(PARTITION_DIR)/eco_test

eco-test: $(PARTITION_DIR)/route.odb flow/kse_partition/eco.tcl $(FLOW_ECO_LIB) $(PARTITION_INPUTS) \
    $(FLOW_SHIFT_SDC_kse_partition) scripts/eco_test.sh scripts/eco_damage.tcl scripts/eco_one_scene.tcl \
    scripts/eco_check.py
	PNR='$(PNR)' PYTHON='$(PYTHON)' PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(FLOW_NUM_CORES) \
	  CORNER="$(FLOW_REPAIR_CORNERS)" NETLIST_FILE=$(FLOW_NETLIST_kse_partition) SDC_FILE=$(FLOW_SDC_kse_partition) \
	  SHIFT_SDC_FILE=$(FLOW_SHIFT_SDC_kse_partition) DONT_USE_FILE=$(FLOW_CELL_LIST) \
	  ADDITIONAL_LEFS="$(FLOW_LEFS_kse_partition)" ADDITIONAL_LIBS="$(FLOW_LIBS_kse_partition)" \
	  bash scripts/eco_test.sh $(PARTITION_DIR)/route.odb $(ECO_TEST_DIR)

# scan chains against a stitched layout, the final one unless another is named
FLOW_SCAN_DEF ?= $(PARTITION_DIR)/final.def

flow-check-scan: $(PARTITION_DIR)/chains.txt $(FLOW_SCAN_DEF)
	$(PYTHON) scripts/check_scan.py $(PARTITION_DIR)/chains.txt $(FLOW_SCAN_DEF) --settings flow/kse_partition/setup.tcl \
	  --lef $(FLOW_CELL_LEFS) $(FLOW_LEFS_kse_partition)

flow-check-scan-test: $(PARTITION_DIR)/chains.txt $(FLOW_SCAN_DEF)
	$(PYTHON) scripts/check_scan_test.py --chains $(PARTITION_DIR)/chains.txt --def $(FLOW_SCAN_DEF) \
	  --work $(PARTITION_DIR)/check_scan_test --lef $(FLOW_CELL_LEFS) $(FLOW_LEFS_kse_partition)

.PHONY: flow-floorplan flow-place flow-pictures flow-images flow-check flow-check-test \
  $(addprefix flow-check-,$(FLOW_LEVELS))

flow-floorplan: $(foreach level,$(FLOW_LEVELS),$(FLOW_DIR)/$(level)/floorplan.odb)

flow-place: $(foreach level,$(FLOW_LEVELS),$(FLOW_DIR)/$(level)/place.odb)

flow-pictures: $(foreach level,$(FLOW_LEVELS),$(FLOW_DIR)/$(level)/placed.png)

flow-images: $(foreach level,$(FLOW_LEVELS),doc/img/$(level)_placed.png)

flow-check: $(addprefix flow-check-,$(FLOW_LEVELS))

flow-check-test: $(FLOW_DIR)/kse_partition/place.def $(FLOW_DIR)/assens_kse/place.def
	$(PYTHON) scripts/check_floorplan_test.py --flow-dir $(FLOW_DIR) --lef $(FLOW_CELL_LEFS) \
	  $(FLOW_LEFS_kse_partition) $(FLOW_LEFS_assens_kse)

# top back end: scan chains, clock tree, routing, fill and GDS, on the partition's abstract and views
TOP_DIR := $(FLOW_DIR)/assens_kse
TOP_LIB := $(wildcard flow/lib/top_*.tcl)
TOP_INPUTS := flow/assens_kse/setup.tcl $(FLOW_GRADE_SETTINGS_assens_kse) $(FLOW_LIB) $(TOP_LIB) $(FLOW_CELL_LIST) $(FLOW_SDC_assens_kse)
TOP_REPAIR_INPUTS := $(TOP_INPUTS) $(FLOW_SHIFT_SDC_assens_kse) \
  $(foreach corner,$(FLOW_REPAIR_CORNERS),$(PARTITION_DIR)/kse_partition_$(corner).lib)

# the top reads the partition's view of each corner from beside its abstract, and procs of its own
$(TOP_DIR)/floorplan.odb $(TOP_DIR)/place.odb: $(PARTITION_DIR)/kse_partition_SS.lib $(TOP_LIB)

$(TOP_DIR)/scan.odb $(TOP_DIR)/scan.def $(TOP_DIR)/chains.txt &: $(TOP_DIR)/place.odb flow/assens_kse/scan.tcl \
    $(TOP_INPUTS)
	$(call flow_stage,assens_kse,scan,SS)

$(TOP_DIR)/cts.odb $(TOP_DIR)/cts.def &: $(TOP_DIR)/scan.odb flow/assens_kse/cts.tcl $(TOP_REPAIR_INPUTS)
	$(call flow_stage,assens_kse,cts,$(FLOW_REPAIR_CORNERS))

$(TOP_DIR)/route.odb $(TOP_DIR)/route.def &: $(TOP_DIR)/cts.odb flow/assens_kse/route.tcl $(TOP_REPAIR_INPUTS)
	$(call flow_stage,assens_kse,route,$(FLOW_REPAIR_CORNERS))

$(TOP_DIR)/eco.odb $(TOP_DIR)/eco.def &: $(TOP_DIR)/route.odb flow/assens_kse/eco.tcl $(FLOW_ECO_LIB) \
    $(TOP_REPAIR_INPUTS)
	$(call flow_stage,assens_kse,eco,$(FLOW_REPAIR_CORNERS))

$(TOP_DIR)/final.odb $(TOP_DIR)/final.def $(TOP_DIR)/final.v $(TOP_DIR)/final.spef &: $(TOP_DIR)/eco.odb \
    flow/assens_kse/final.tcl $(TOP_REPAIR_INPUTS)
	$(call flow_stage,assens_kse,final,$(FLOW_REPAIR_CORNERS))

# parasitics of each corner, as for the partition
$(foreach corner,$(FLOW_CORNERS),$(TOP_DIR)/assens_kse_$(corner).spef): $(TOP_DIR)/assens_kse_%.spef: $(TOP_DIR)/handoff.spef
	cp $< $@

# merge the top's cells with the partition's layout, one child cell for all four instances
$(TOP_DIR)/cells.gds: $(PARTITION_DIR)/final.gds flow/assens_kse/gds_cells.py
	@mkdir -p $(@D)
	$(FLOW_GDS_PYTHON) flow/assens_kse/gds_cells.py --out $@ --gds $(PARTITION_GDS) $(PARTITION_DIR)/final.gds

$(TOP_DIR)/final.gds: $(TOP_DIR)/final.def $(TOP_DIR)/cells.gds flow/lib/gds.py
	@echo "flow: assens_kse gds, log in $(TOP_DIR)/gds.log"
	$(FLOW_GDS_PYTHON) flow/lib/gds.py --def $< --out $@ --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(FLOW_CELL_LEFS) $(FLOW_LEFS_assens_kse) --gds $(TOP_DIR)/cells.gds \
	  --allow-empty 'fake.*' > $(TOP_DIR)/gds.log 2>&1 || { tail -n 20 $(TOP_DIR)/gds.log; exit 1; }
	@tail -n 3 $(TOP_DIR)/gds.log

$(TOP_DIR)/routed.png: $(TOP_DIR)/final.def flow/lib/picture.py $(FLOW_PICTURE_BUMPS_assens_kse)
	QT_QPA_PLATFORM=offscreen $(FLOW_PICTURE_PYTHON) flow/lib/picture.py --def $< --out $@ \
	  --lef $(FLOW_CELL_LEFS) $(FLOW_LEFS_assens_kse) --layers OUTLINE M5.PIN M6 M7 --width $(FLOW_PICTURE_WIDTH) \
	  --bumps $(FLOW_PICTURE_BUMPS_assens_kse)

doc/img/assens_kse_routed.png: $(TOP_DIR)/routed.png
	@test $$(stat -c %s $<) -lt 200000 || { echo "flow: $< is 200 KB or more"; exit 1; }
	cp $< $@

.PHONY: flow-top-scan flow-top-cts flow-top-route flow-top-eco flow-top-final flow-top-gds flow-top-views flow-top \
  flow-check-top-scan

flow-top-scan: $(TOP_DIR)/scan.odb
flow-top-cts: $(TOP_DIR)/cts.odb
flow-top-route: $(TOP_DIR)/route.odb
flow-top-eco: $(TOP_DIR)/eco.odb
flow-top-final: $(TOP_DIR)/final.odb
flow-top-gds: $(TOP_DIR)/final.gds
flow-top-views: $(foreach corner,$(FLOW_CORNERS),$(TOP_DIR)/assens_kse_$(corner).spef)
flow-top: flow-top-gds flow-top-views

# the product's bump map, as the top's floorplan writes it from the built grid
# The grades share one outline and grid, so each grade's floorplan must write the same map.
FLOW_BUMPS := signoff/assens_kse.bumps.toml

.PHONY: bumps bumps-check
bumps: $(TOP_DIR)/floorplan.odb
	cp $(TOP_DIR)/bumps.toml $(FLOW_BUMPS)

bumps-check: $(TOP_DIR)/floorplan.odb
	cmp $(TOP_DIR)/bumps.toml $(FLOW_BUMPS) && echo "flow: $(FLOW_BUMPS) is the floorplan's bump map in $(TOP_DIR)"

# each pad's feed points against the via stacks of its net, on the grid that the floorplan built
.PHONY: ir-sources-check ir-sources-test
ir-sources-check: $(TOP_DIR)/floorplan.odb scripts/ir_sources.py
	$(PYTHON) scripts/ir_sources.py check --def $(TOP_DIR)/floorplan.def --bumps $(FLOW_BUMPS)

ir-sources-test: $(TOP_DIR)/floorplan.odb scripts/ir_sources.py scripts/ir_sources_test.sh
	bash scripts/ir_sources_test.sh $(TOP_DIR)/floorplan.def $(FLOW_BUMPS) build/verify/ir_sources_test

# the solver's currents at the feed points of a top's sign-off run, as ir-trace-LEVEL
ir-trace-%: scripts/ir_sources.py
	$(PYTHON) scripts/ir_sources.py trace --def build/signoff/$*/layout/final.def \
	  --bumps $(or $(IR_TRACE_BUMPS_$*),$(FLOW_BUMPS)) --ir-dir build/signoff/$*/ir

# the top's own chains against its stitched layout, the final one unless another is named
FLOW_TOP_SCAN_DEF ?= $(TOP_DIR)/final.def

flow-check-top-scan: $(TOP_DIR)/chains.txt $(FLOW_TOP_SCAN_DEF)
	$(PYTHON) scripts/check_scan.py $(TOP_DIR)/chains.txt $(FLOW_TOP_SCAN_DEF) --settings flow/assens_kse/setup.tcl \
	  --lef $(FLOW_CELL_LEFS) $(FLOW_LEFS_assens_kse)
