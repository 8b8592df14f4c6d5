# Layout flow

FLOW_DIR ?= build/flow
FLOW_NUM_CORES ?= 4
FLOW_CELL_LIST ?= build/cells/dont_use.txt
FLOW_PICTURE_PYTHON ?= $(PYTHON_EXE)
FLOW_PICTURE_WIDTH ?= 600

FLOW_LEVELS := kse_partition assens_kse
FLOW_LIB := $(wildcard flow/lib/*.tcl)
FLOW_CELL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)

# partition inputs and views
FLOW_NETLIST_kse_partition ?= build/synth/kse_partition/synth.v
FLOW_SDC_kse_partition ?= constraints/kse_partition.func.sdc
FLOW_LEFS_kse_partition := $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
FLOW_LIBS_kse_partition := $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
FLOW_CORNERS := SS TT FF
FLOW_VIEWS_kse_partition := $(FLOW_DIR)/kse_partition/kse_partition.lef
FLOW_PICTURE_LAYERS_kse_partition := OUTLINE M4.PIN M6

# top inputs, with the partition as a block
FLOW_NETLIST_assens_kse ?= build/synth/assens_kse/synth.v
FLOW_SDC_assens_kse ?= constraints/assens_kse.func.sdc
FLOW_LEFS_assens_kse := $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef $(FLOW_DIR)/kse_partition/kse_partition.lef
FLOW_LIBS_assens_kse := $(PLATFORM_DIR)/lib/NLDM/fakeram7_2048x39.lib $(FLOW_DIR)/kse_partition/kse_partition_SS.lib
FLOW_VIEWS_assens_kse :=
FLOW_PICTURE_LAYERS_assens_kse := OUTLINE M5.PIN M7.PIN

# run one stage of one level at one corner, with its log beside its results
define flow_stage
	@mkdir -p $(FLOW_DIR)/$(1)
	@echo "flow: $(1) $(2) at $(3), log in $(FLOW_DIR)/$(1)/$(2)$(4).log"
	@test -n "$(PNR)" -a -n "$(PLATFORM_DIR)" || { echo "flow: PNR or PLATFORM_DIR is not set (tools/tools.mk)"; exit 1; }
	@PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(FLOW_NUM_CORES) RESULTS_DIR=$(FLOW_DIR)/$(1) CORNER=$(3) \
	  NETLIST_FILE=$(FLOW_NETLIST_$(1)) SDC_FILE=$(FLOW_SDC_$(1)) DONT_USE_FILE=$(FLOW_CELL_LIST) \
	  ADDITIONAL_LEFS="$(FLOW_LEFS_$(1))" ADDITIONAL_LIBS="$(FLOW_LIBS_$(1))" \
	  $(PNR) -exit flow/$(1)/$(2).tcl > $(FLOW_DIR)/$(1)/$(2)$(4).log 2>&1 \
	  || { tail -n 20 $(FLOW_DIR)/$(1)/$(2)$(4).log; echo "flow: $(1) $(2) failed"; exit 1; }
endef

define flow_level
$(FLOW_DIR)/$(1)/floorplan.odb $(FLOW_DIR)/$(1)/floorplan.def &: flow/$(1)/floorplan.tcl flow/$(1)/setup.tcl \
    $(FLOW_LIB) $(FLOW_NETLIST_$(1)) $(FLOW_SDC_$(1)) $(FLOW_CELL_LIST) $(FLOW_LEFS_$(1)) $(FLOW_LIBS_$(1))
	$$(call flow_stage,$(1),floorplan,SS)

$(FLOW_DIR)/$(1)/place.odb $(FLOW_DIR)/$(1)/place.def $(FLOW_VIEWS_$(1)) &: $(FLOW_DIR)/$(1)/floorplan.odb \
    flow/$(1)/place.tcl flow/$(1)/setup.tcl $(FLOW_LIB) $(FLOW_SDC_$(1)) $(FLOW_CELL_LIST)
	$$(call flow_stage,$(1),place,SS)

$(FLOW_DIR)/$(1)/placed.png: $(FLOW_DIR)/$(1)/place.def flow/lib/picture.py
	QT_QPA_PLATFORM=offscreen $(FLOW_PICTURE_PYTHON) flow/lib/picture.py --def $$< --out $$@ \
	  --lef $(FLOW_CELL_LEFS) $(FLOW_LEFS_$(1)) --layers $(FLOW_PICTURE_LAYERS_$(1)) --width $(FLOW_PICTURE_WIDTH)

doc/img/$(1)_placed.png: $(FLOW_DIR)/$(1)/placed.png
	@test $$$$(stat -c %s $$<) -lt 200000 || { echo "flow: $$< is 200 KB or more"; exit 1; }
	cp $$< $$@

flow-check-$(1): $(FLOW_DIR)/$(1)/place.def $(FLOW_LEFS_$(1))
	$(PYTHON) scripts/check_floorplan.py $(1) $(FLOW_DIR)/$(1)/place.def --settings flow/$(1)/setup.tcl \
	  --lef $(FLOW_CELL_LEFS) $(FLOW_LEFS_$(1))
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_level,$(level))))

# partition timing views, one session a corner
$(FLOW_DIR)/kse_partition/kse_partition_%.lib: $(FLOW_DIR)/kse_partition/place.odb flow/kse_partition/views.tcl \
    flow/kse_partition/setup.tcl $(FLOW_LIB) $(FLOW_SDC_kse_partition)
	$(call flow_stage,kse_partition,views,$*,_$*)

.PHONY: flow-floorplan flow-place flow-pictures flow-images flow-check flow-check-test \
  $(addprefix flow-check-,$(FLOW_LEVELS))

flow-floorplan: $(foreach level,$(FLOW_LEVELS),$(FLOW_DIR)/$(level)/floorplan.odb)

flow-place: $(foreach level,$(FLOW_LEVELS),$(FLOW_DIR)/$(level)/place.odb) \
  $(foreach corner,$(FLOW_CORNERS),$(FLOW_DIR)/kse_partition/kse_partition_$(corner).lib)

flow-pictures: $(foreach level,$(FLOW_LEVELS),$(FLOW_DIR)/$(level)/placed.png)

flow-images: $(foreach level,$(FLOW_LEVELS),doc/img/$(level)_placed.png)

flow-check: $(addprefix flow-check-,$(FLOW_LEVELS))

flow-check-test: $(FLOW_DIR)/kse_partition/place.def $(FLOW_DIR)/assens_kse/place.def
	$(PYTHON) scripts/check_floorplan_test.py --flow-dir $(FLOW_DIR) --lef $(FLOW_CELL_LEFS) \
	  $(FLOW_LEFS_kse_partition) $(FLOW_LEFS_assens_kse)
