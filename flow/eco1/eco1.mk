# Layout of ECO 1's top, by the shared rules on its netlist and settings, in a folder of its own

ECO1_SETTINGS_DIR := flow/eco1
ECO1_PIN_REFERENCE := build/flow/assens_kse/floorplan.def

# The partitions are the product's, in its folder, which this make builds by the product's rules. The sub-make reads
# their abstract, views and GDS from there and never writes into it.
ECO1_PARTITION_DIR := build/flow/kse_partition
ECO1_PARTITION_VIEWS := $(foreach corner,$(FLOW_CORNERS),$(ECO1_PARTITION_DIR)/kse_partition_$(corner).lib)

ECO1_FLOW_VARIABLES := FLOW_DIR=$(ECO1_FLOW_DIR) PARTITION_DIR=$(ECO1_PARTITION_DIR) \
  FLOW_NETLIST_assens_kse=$(ECO1_SYNTH)/synth.v \
  FLOW_LEFS_assens_kse="$(PLATFORM_DIR)/lef/fakeram7_2048x39.lef $(ECO1_PARTITION_DIR)/kse_partition.lef" \
  FLOW_GRADE_SETTINGS_assens_kse=$(ECO1_SETTINGS_DIR)/assens_kse.tcl FLOW_GRADE_INPUTS_assens_kse=$(ECO1_PIN_REFERENCE)
ECO1_MAKE = $(MAKE) --no-print-directory $(ECO1_FLOW_VARIABLES)

# Each step waits for the partition's views, the netlist and the pin reference, which this make builds
ECO1_TOP_INPUTS := $(ECO1_PARTITION_VIEWS) $(ECO1_PARTITION_DIR)/kse_partition.lef $(ECO1_SYNTH)/synth.v \
  $(ECO1_PIN_REFERENCE)

.PHONY: eco1-place eco1-top eco1
eco1-place: $(ECO1_TOP_INPUTS)
	$(ECO1_MAKE) $(ECO1_FLOW)/place.def

eco1-top: $(ECO1_TOP_INPUTS) $(ECO1_PARTITION_DIR)/final.gds
	$(ECO1_MAKE) flow-top

eco1: eco1-top
	$(ECO1_MAKE) $(ECO1_FLOW)/routed.png

# The sub-make holds the flow's rules, and a rule here that reads one of its files waits for its step
ifneq ($(FLOW_DIR),$(ECO1_FLOW_DIR))
$(addprefix $(ECO1_FLOW)/,floorplan.odb floorplan.def place.odb place.def): eco1-place ;
$(addprefix $(ECO1_FLOW)/,$(SUB_FLOW_TOP_FILES) route.def routed.png): eco1 ;
endif

# any flow target of ECO 1's top, as eco1-flow-TARGET
eco1-flow-%:
	$(ECO1_MAKE) $*
