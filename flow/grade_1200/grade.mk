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

# the 1.06 GHz top's floorplan, whose pins the grade's top takes
GRADE_PIN_REFERENCE := build/flow/assens_kse/floorplan.def

# the layout flow of both levels, run by the shared rules on the grade's netlists, constraints and settings
GRADE_FLOW_VARIABLES := FLOW_DIR=$(GRADE_FLOW_DIR) \
  $(foreach level,kse_partition assens_kse,FLOW_NETLIST_$(level)=$(GRADE_SYNTH_DIR)/$(level)/synth.v \
    FLOW_SDC_$(level)=constraints/$(level)_$(GRADE).func.sdc FLOW_SHIFT_SDC_$(level)=constraints/$(level)_$(GRADE).shift.sdc \
    FLOW_GRADE_SETTINGS_$(level)=$(GRADE_SETTINGS_DIR)/$(level).tcl) \
  FLOW_GRADE_INPUTS_assens_kse=$(GRADE_PIN_REFERENCE)
GRADE_MAKE = $(MAKE) --no-print-directory $(GRADE_FLOW_VARIABLES)

# Each step waits for the one before, and for the netlists and the pin reference, which this make builds, so that no
# file is built by two makes at once under make -j.
.PHONY: grade-place grade-partition grade-top grade-flow
grade-place: $(GRADE_SYNTH_DIR)/kse_partition/synth.v
	$(GRADE_MAKE) $(GRADE_FLOW_DIR)/kse_partition/place.odb

grade-partition: grade-place
	$(GRADE_MAKE) flow-partition

grade-top: grade-partition $(GRADE_SYNTH_DIR)/assens_kse/synth.v $(GRADE_PIN_REFERENCE)
	$(GRADE_MAKE) flow-top

grade-flow: grade-top

# Name the files of a flow that a sub-make runs: folder, then the steps that place the partition, finish it and
# finish the top
# The sub-make holds the flow's rules and judges what is out of date. A rule here that reads one of these files
# waits for its step, and runs again only when the file's date moves. The sub-make, whose FLOW_DIR is the folder,
# skips these rules and keeps the flow's own.
SUB_FLOW_PLACE_FILES := floorplan.odb floorplan.def place.odb place.def
SUB_FLOW_PARTITION_FILES := final.odb final.def final.v final.gds kse_partition.lef chains.txt handoff.spef \
  $(foreach corner,$(FLOW_CORNERS),kse_partition_$(corner).lib kse_partition_$(corner).spef)
SUB_FLOW_TOP_FILES := final.odb final.def final.v final.spef final.gds cells.gds chains.txt handoff.spef \
  $(foreach corner,$(FLOW_CORNERS),assens_kse_$(corner).spef)

define sub_flow_files
ifneq ($(FLOW_DIR),$(1))
$(addprefix $(1)/kse_partition/,$(SUB_FLOW_PLACE_FILES)): $(2) ;
$(addprefix $(1)/kse_partition/,$(SUB_FLOW_PARTITION_FILES)): $(3) ;
$(addprefix $(1)/assens_kse/,$(SUB_FLOW_TOP_FILES)): $(4) ;
endif
endef

# A make that runs the grade's checks on another layout's folders gives GRADE_SUB_FLOW empty, since that folder's
# flow is not the grade's.
GRADE_SUB_FLOW ?= yes
ifneq ($(GRADE_SUB_FLOW),)
$(eval $(call sub_flow_files,$(GRADE_FLOW_DIR),grade-place,grade-partition,grade-top))
endif

# any flow target of the grade, as grade-flow-TARGET
grade-flow-%:
	$(GRADE_MAKE) $*

# sign-off's lock, design and bench checks on both grade levels, the bench at the grade's period
GRADE_CONFIGS := kse_partition_$(GRADE) assens_kse_$(GRADE)

.PHONY: grade-function grade-placed-check grade-early grade-ci
grade-function: $(GRADE_DESIGNS)
	for level in $(GRADE_CONFIGS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench -j 4 --out build/signoff/$$level.function || exit 1; \
	done

# checks on the placed grade partition: constraints, macros and supplies, then sign-off's early checks
GRADE_PLACED := $(GRADE_DIR)/ci/placed.v

$(GRADE_PLACED): $(GRADE_FLOW_DIR)/kse_partition/place.odb constraints/kse_partition_$(GRADE).func.sdc scripts/check_placed.tcl \
    scripts/check_placed.sh
	$(PLACED_ENV) bash scripts/check_placed.sh $< constraints/kse_partition_$(GRADE).func.sdc $@

grade-placed-check: $(GRADE_PLACED)

grade-early: $(GRADE_DIR)/kse_partition.json $(GRADE_FLOW_DIR)/kse_partition/place.def
	signoff run signoff/kse_partition_$(GRADE).toml --early $(GRADE_FLOW_DIR)/kse_partition/place.def \
	  --out build/signoff/kse_partition_$(GRADE).early

# what CI runs of the grade: both levels' and ECO 2's function, and the partition through placement with its spares
grade-ci: grade-function grade-place grade-placed-check grade-equivalence-partition grade-equivalence-placed grade-early \
  spare-check-placed spare-check-test eco2-function

# the grade's first-pass record, drop-in check and own checks
# The rules stay here when another layout takes them with settings of its own (GRADE_SETTINGS_DIR).
GRADE_RULES_DIR := flow/grade_1200
-include $(GRADE_RULES_DIR)/first_pass.mk $(GRADE_RULES_DIR)/dropin.mk $(GRADE_RULES_DIR)/checks.mk \
  $(GRADE_RULES_DIR)/spares.mk

# picture of the grade's routed top
.PHONY: grade-picture
grade-picture: grade-top
	$(GRADE_MAKE) $(GRADE_FLOW_DIR)/assens_kse/routed.png
	@test $$(stat -c %s $(GRADE_FLOW_DIR)/assens_kse/routed.png) -lt 200000 || { echo "grade: the picture is 200 KB or more"; exit 1; }
	cp $(GRADE_FLOW_DIR)/assens_kse/routed.png doc/img/assens_kse_$(GRADE)_routed.png
