# 1.2 GHz grade: release 1.2's function laid out at 833 ps, in folders of its own

GRADE := 1200
GRADE_PERIOD_NS := 0.833
GRADE_DIR := build/grade_$(GRADE)
GRADE_FLOW_DIR := build/flow_$(GRADE)
GRADE_SETTINGS_DIR := flow/grade_$(GRADE)

# design descriptions at the grade's period: the partition from rtl/, the top from ECO 1's patched copy
GRADE_DESIGNS := $(GRADE_DIR)/kse_partition.json $(GRADE_DIR)/assens_kse.json

$(GRADE_DIR)/kse_partition.json: designs/kse_partition.json scripts/grade_design.py \
    constraints/kse_partition_$(GRADE).func.sdc
	$(PYTHON) scripts/grade_design.py $< $@ --period-ns $(GRADE_PERIOD_NS) --sdc constraints/kse_partition_$(GRADE).func.sdc

$(GRADE_DIR)/assens_kse.json: $(ECO1_DIR)/assens_kse_eco1.json scripts/grade_design.py constraints/assens_kse_$(GRADE).func.sdc
	$(PYTHON) scripts/grade_design.py $< $@ --period-ns $(GRADE_PERIOD_NS) --sdc constraints/assens_kse_$(GRADE).func.sdc

.PHONY: grade-designs
grade-designs: $(GRADE_DESIGNS)

# the layout flow of both levels, run by the shared rules on the grade's netlists, constraints and settings
GRADE_FLOW_VARIABLES := FLOW_DIR=$(GRADE_FLOW_DIR) \
  $(foreach level,kse_partition assens_kse,FLOW_NETLIST_$(level)=$(GRADE_SYNTH_DIR)/$(level)/synth.v \
    FLOW_SDC_$(level)=constraints/$(level)_$(GRADE).func.sdc FLOW_SHIFT_SDC_$(level)=constraints/$(level)_$(GRADE).shift.sdc \
    FLOW_GRADE_SETTINGS_$(level)=$(GRADE_SETTINGS_DIR)/$(level).tcl)
GRADE_MAKE = $(MAKE) --no-print-directory $(GRADE_FLOW_VARIABLES)

.PHONY: grade-place grade-partition grade-top grade-flow
grade-place:
	$(GRADE_MAKE) $(GRADE_FLOW_DIR)/kse_partition/place.odb

grade-partition:
	$(GRADE_MAKE) flow-partition

grade-top: grade-partition
	$(GRADE_MAKE) flow-top

grade-flow: grade-top

# any flow target of the grade, as grade-flow-TARGET
grade-flow-%:
	$(GRADE_MAKE) $*

# the grade's first-pass record, drop-in check and own checks
-include $(GRADE_SETTINGS_DIR)/first_pass.mk $(GRADE_SETTINGS_DIR)/dropin.mk $(GRADE_SETTINGS_DIR)/checks.mk
