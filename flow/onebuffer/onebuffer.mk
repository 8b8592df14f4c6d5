# Layout of the one-buffer derivative's top, by the shared rules on its netlist and settings, in a folder of its own

ONEBUFFER_FLOW_DIR := build/flow_$(ONEBUFFER)
ONEBUFFER_SETTINGS_DIR := flow/$(ONEBUFFER)
ONEBUFFER_PIN_REFERENCE := build/flow/assens_kse/floorplan.def
ONEBUFFER_BUMPS := signoff/assens_kse_$(ONEBUFFER).bumps.toml

# The partitions are the released ones in the 1.06 GHz grade's folder, which this make builds by the product's
# rules. The sub-make reads their abstract, views and GDS from there and never writes into it.
ONEBUFFER_PARTITION_DIR := build/flow/kse_partition
ONEBUFFER_PARTITION_VIEWS := $(foreach corner,$(FLOW_CORNERS),$(ONEBUFFER_PARTITION_DIR)/kse_partition_$(corner).lib)

ONEBUFFER_FLOW_VARIABLES := FLOW_DIR=$(ONEBUFFER_FLOW_DIR) PARTITION_DIR=$(ONEBUFFER_PARTITION_DIR) \
  FLOW_NETLIST_assens_kse=$(ONEBUFFER_SYNTH_DIR)/assens_kse/synth.v \
  FLOW_LEFS_assens_kse="$(PLATFORM_DIR)/lef/fakeram7_2048x39.lef $(ONEBUFFER_PARTITION_DIR)/kse_partition.lef" \
  FLOW_GRADE_SETTINGS_assens_kse=$(ONEBUFFER_SETTINGS_DIR)/assens_kse.tcl \
  FLOW_GRADE_INPUTS_assens_kse=$(ONEBUFFER_PIN_REFERENCE) FLOW_PICTURE_BUMPS_assens_kse=$(ONEBUFFER_BUMPS)
ONEBUFFER_MAKE = $(MAKE) --no-print-directory $(ONEBUFFER_FLOW_VARIABLES)

.PHONY: onebuffer-place onebuffer-top onebuffer-flow onebuffer-bumps onebuffer-bumps-check onebuffer-ir-sources-check \
  onebuffer-ir-sources-test onebuffer-picture onebuffer-early

# Each step waits for the partition's views, the netlist and the pin reference, which this make builds
ONEBUFFER_TOP_INPUTS := $(ONEBUFFER_PARTITION_VIEWS) $(ONEBUFFER_PARTITION_DIR)/kse_partition.lef \
  $(ONEBUFFER_SYNTH_DIR)/assens_kse/synth.v $(ONEBUFFER_PIN_REFERENCE)

# The placed top and what sign-off's early run reads. CI stops here, without the GDS merge, which needs the
# layout viewer's Python.
onebuffer-place: $(ONEBUFFER_TOP_INPUTS)
	$(ONEBUFFER_MAKE) $(ONEBUFFER_FLOW_DIR)/assens_kse/place.def

onebuffer-top: $(ONEBUFFER_TOP_INPUTS) $(ONEBUFFER_PARTITION_DIR)/final.gds
	$(ONEBUFFER_MAKE) flow-top

onebuffer-flow: onebuffer-top

# The sub-make holds the flow's rules, and a rule here that reads one of its files waits for its step
ifneq ($(FLOW_DIR),$(ONEBUFFER_FLOW_DIR))
$(addprefix $(ONEBUFFER_FLOW_DIR)/assens_kse/,floorplan.odb floorplan.def place.odb place.def): onebuffer-place ;
$(addprefix $(ONEBUFFER_FLOW_DIR)/assens_kse/,$(SUB_FLOW_TOP_FILES) route.def): onebuffer-top ;
endif

# any flow target of the derivative, as onebuffer-flow-TARGET
onebuffer-flow-%:
	$(ONEBUFFER_MAKE) $*

# The bump map of the derivative's top, as its floorplan writes it from the built grid
onebuffer-bumps: $(ONEBUFFER_TOP_INPUTS)
	$(ONEBUFFER_MAKE) $(ONEBUFFER_FLOW_DIR)/assens_kse/floorplan.odb
	cp $(ONEBUFFER_FLOW_DIR)/assens_kse/bumps.toml $(ONEBUFFER_BUMPS)

onebuffer-bumps-check: $(ONEBUFFER_TOP_INPUTS)
	$(ONEBUFFER_MAKE) $(ONEBUFFER_FLOW_DIR)/assens_kse/floorplan.odb
	cmp $(ONEBUFFER_FLOW_DIR)/assens_kse/bumps.toml $(ONEBUFFER_BUMPS) \
	  && echo "onebuffer: $(ONEBUFFER_BUMPS) is the floorplan's bump map"

# the derivative's feed points against its grid's via stacks
IR_TRACE_BUMPS_assens_kse_$(ONEBUFFER) := $(ONEBUFFER_BUMPS)

onebuffer-ir-sources-check: onebuffer-bumps-check scripts/ir_sources.py
	$(PYTHON) scripts/ir_sources.py check --def $(ONEBUFFER_FLOW_DIR)/assens_kse/floorplan.def --bumps $(ONEBUFFER_BUMPS)

# the same check seen to fail on bad copies of the derivative's map
onebuffer-ir-sources-test: onebuffer-bumps-check scripts/ir_sources.py scripts/ir_sources_test.sh
	bash scripts/ir_sources_test.sh $(ONEBUFFER_FLOW_DIR)/assens_kse/floorplan.def $(ONEBUFFER_BUMPS) \
	  build/$(ONEBUFFER)/ir_sources_test

# picture of the derivative's routed top
onebuffer-picture: onebuffer-top
	$(ONEBUFFER_MAKE) $(ONEBUFFER_FLOW_DIR)/assens_kse/routed.png
	@test $$(stat -c %s $(ONEBUFFER_FLOW_DIR)/assens_kse/routed.png) -lt 200000 \
	  || { echo "onebuffer: the picture is 200 KB or more"; exit 1; }
	cp $(ONEBUFFER_FLOW_DIR)/assens_kse/routed.png doc/img/assens_kse_$(ONEBUFFER)_routed.png

# Sign-off's early checks on the placed top
onebuffer-early: $(ONEBUFFER_DESIGN) onebuffer-place
	signoff run signoff/$(ONEBUFFER_CONFIG).toml --early $(ONEBUFFER_FLOW_DIR)/assens_kse/place.def \
	  --out build/signoff/$(ONEBUFFER_CONFIG).early
