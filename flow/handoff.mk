# Hand-off set

HANDOFF_DIR ?= build/handoff
HANDOFF_MODES := func shift
HANDOFF_CHECK_CORNERS := SS FF

# run one hand-off session of a level, with its log beside its results and the SDC given last
define handoff_stage
	@mkdir -p $(FLOW_DIR)/$(1)
	@echo "handoff: $(1) $(2), log in $(FLOW_DIR)/$(1)/$(3).log"
	@test -n "$(PNR)" -a -n "$(PLATFORM_DIR)" || { echo "handoff: PNR or PLATFORM_DIR is not set (tools/tools.mk)"; exit 1; }
	@PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(FLOW_NUM_CORES) RESULTS_DIR=$(FLOW_DIR)/$(1) CORNER="$(FLOW_CORNERS)" \
	  SDC_FILE=$(4) GRADE_SETTINGS=$(FLOW_GRADE_SETTINGS_$(1)) \
	  ADDITIONAL_LEFS="$(FLOW_LEFS_$(1))" ADDITIONAL_LIBS="$(FLOW_LIBS_$(1))" \
	  $(PNR) -exit flow/$(1)/$(2).tcl > $(FLOW_DIR)/$(1)/$(3).log 2>&1 \
	  || { tail -n 20 $(FLOW_DIR)/$(1)/$(3).log; echo "handoff: $(1) $(2) failed"; exit 1; }
	@tail -n 1 $(FLOW_DIR)/$(1)/$(3).log
endef

# top timing views, one session a corner, and its abstract with the slow one
TOP_VIEW_INPUTS := $(TOP_DIR)/final.odb $(TOP_DIR)/handoff.spef flow/assens_kse/views.tcl $(TOP_INPUTS)

$(TOP_DIR)/assens_kse_SS.lib $(TOP_DIR)/assens_kse.lef &: $(TOP_VIEW_INPUTS) $(PARTITION_DIR)/kse_partition_SS.lib
	$(call flow_stage,assens_kse,views,SS,_SS)

$(TOP_DIR)/assens_kse_%.lib: $(TOP_VIEW_INPUTS) $(PARTITION_DIR)/kse_partition_%.lib
	$(call flow_stage,assens_kse,views,$*,_$*)

# standalone constraints of each level and mode, one session each over every corner
# Each is written from the SDC that the level's own flow reads (FLOW_SDC_* and FLOW_SHIFT_SDC_*), so that a speed
# grade's set carries the grade's period. The stage names its output after that SDC, and a grade's file is renamed
# to the level's. The reference registers are chosen on the hand-off parasitics, which sign-off's equal.
TOP_PARTITION_VIEWS := $(foreach corner,$(FLOW_CORNERS),$(PARTITION_DIR)/kse_partition_$(corner).lib)
HANDOFF_SDC_func = $(FLOW_SDC_$(1))
HANDOFF_SDC_shift = $(FLOW_SHIFT_SDC_$(1))

# level, mode, further inputs
define handoff_sdc
$(FLOW_DIR)/$(1)/$(1).$(2).sdc: $(call HANDOFF_SDC_$(2),$(1)) $(FLOW_DIR)/$(1)/final.odb flow/$(1)/sdc.tcl $(3)
	$$(call handoff_stage,$(1),sdc,sdc_$(2),$$<)
	$(if $(filter-out $(1).$(2).sdc,$(notdir $(call HANDOFF_SDC_$(2),$(1)))),mv $$(@D)/$$(notdir $$<) $$@)
endef

$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc,kse_partition,$(mode),\
  $(PARTITION_INPUTS) $(PARTITION_DIR)/handoff.spef)))
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc,assens_kse,$(mode),\
  $(TOP_INPUTS) $(TOP_DIR)/handoff.spef $(TOP_PARTITION_VIEWS))))

# parasitics of each final layout, extracted as sign-off extracts them
# The router's own extraction gave the partition 21.68 pF of wire against sign-off's 19.95 pF, and slack up to
# 6 ps away from sign-off's, so the hand-off set takes this extraction instead.
HANDOFF_OPENROAD ?= openroad

$(FLOW_DIR)/%/handoff.spef: $(FLOW_DIR)/%/final.def scripts/handoff_extract.tcl
	@echo "handoff: $* parasitics, log in $(FLOW_DIR)/$*/handoff_spef.log"
	@PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(FLOW_NUM_CORES) ADDITIONAL_LEFS="$(FLOW_LEFS_$*)" DEF_FILE=$< SPEF_FILE=$@ \
	  $(HANDOFF_OPENROAD) -exit -no_splash scripts/handoff_extract.tcl > $(FLOW_DIR)/$*/handoff_spef.log 2>&1 \
	  || { tail -n 20 $(FLOW_DIR)/$*/handoff_spef.log; echo "handoff: $* parasitics failed"; exit 1; }
	@grep -h 'RCX-0443' $(FLOW_DIR)/$*/handoff_spef.log

$(TOP_DIR)/handoff.spef: $(FLOW_LEFS_assens_kse)

# final netlists' cell reports, with the spares in a row of their own
# A layout with spare cells gives its levels' prefix in HANDOFF_SPARES_<level>. Every other level must hold no
# instance of that name, which its report checks.
HANDOFF_SPARE_PREFIX := spare_
HANDOFF_SPARES_kse_partition ?=
HANDOFF_SPARES_assens_kse ?=
handoff_spares = $(if $(HANDOFF_SPARES_$(1)),--spares $(HANDOFF_SPARES_$(1)),--no-spares $(HANDOFF_SPARE_PREFIX))

$(PARTITION_DIR)/final_cells.txt: $(PARTITION_DIR)/final.v scripts/cell_list.py $(DONT_USE_TCL)
	$(PYTHON) scripts/cell_list.py report $< --level kse_partition --macro fakeregfile_128x64 \
	  $(call handoff_spares,kse_partition) > $@ || { cat $@; rm $@; exit 1; }

$(TOP_DIR)/final_cells.txt: $(TOP_DIR)/final.v scripts/cell_list.py $(DONT_USE_TCL)
	$(PYTHON) scripts/cell_list.py report $< --level assens_kse --macro fakeram7_2048x39 --macro kse_partition \
	  $(call handoff_spares,assens_kse) > $@ || { cat $@; rm $@; exit 1; }

# collect the set under the names that integration reads
define handoff_copy
$(HANDOFF_DIR)/$(1): $(2)
	@mkdir -p $$(@D)
	cp $$< $$@

HANDOFF_FILES += $(HANDOFF_DIR)/$(1)
endef

# A layout on another die gives its own bump map in HANDOFF_BUMPS.
HANDOFF_BUMPS ?= signoff/assens_kse.bumps.toml
HANDOFF_FILES :=
HANDOFF_SOURCES := kse_partition/kse_partition.gds=$(PARTITION_DIR)/final.gds \
  kse_partition/kse_partition.v=$(PARTITION_DIR)/final.v assens_kse/assens_kse.gds=$(TOP_DIR)/final.gds \
  assens_kse/assens_kse.v=$(TOP_DIR)/final.v assens_kse/bumps.toml=$(HANDOFF_BUMPS) \
  cells/cell_list.py=scripts/cell_list.py \
  $(foreach name,approved.txt dont_use.txt cells.tsv,cells/$(name)=$(CELLS_DIR)/$(name))
$(foreach level,$(FLOW_LEVELS),$(eval HANDOFF_SOURCES += \
  $(foreach name,$(level).lef chains.txt final_cells.txt $(foreach corner,$(FLOW_CORNERS),$(level)_$(corner).lib) \
    $(foreach mode,$(HANDOFF_MODES),$(level).$(mode).sdc),$(level)/$(name)=$(FLOW_DIR)/$(level)/$(name)) \
  $(foreach corner,$(FLOW_CORNERS),$(level)/$(level)_$(corner).spef=$(FLOW_DIR)/$(level)/handoff.spef)))
$(foreach pair,$(HANDOFF_SOURCES),$(eval $(call handoff_copy,$(word 1,$(subst =, ,$(pair))),$(word 2,$(subst =, ,$(pair))))))

$(CELLS_DIR)/approved.txt $(CELLS_DIR)/dont_use.txt $(CELLS_DIR)/cells.tsv: | $(DONT_USE_TCL)

# list every file with its digest, the commit and the sign-off runs
HANDOFF_REPORTS := $(foreach level,$(FLOW_LEVELS),build/signoff/$(level)/report.json)

.PHONY: handoff handoff-manifest handoff-check handoff-check-test

handoff: $(HANDOFF_FILES) handoff-manifest

handoff-manifest: $(HANDOFF_FILES)
	$(FLOW_GDS_PYTHON) scripts/handoff_manifest.py --handoff-dir $(HANDOFF_DIR) --reports $(HANDOFF_REPORTS) \
	  $(if $(HANDOFF_SIGNED),--signed $(HANDOFF_SIGNED))

# sequential libraries whose clock gates pass the clock with scan_en high
HANDOFF_LIBERTY_DIR := build/handoff_liberty
HANDOFF_LIBERTY := $(foreach flavour,RVT LVT SLVT,$(foreach corner,$(HANDOFF_CHECK_CORNERS),\
  $(HANDOFF_LIBERTY_DIR)/asap7sc7p5t_SEQ_$(flavour)_$(corner)_nldm_220123.lib))

$(HANDOFF_LIBERTY): $(HANDOFF_LIBERTY_DIR)/%: $(LIBRARY_DIR)/% scripts/handoff_liberty.py
	$(PYTHON) scripts/handoff_liberty.py $< $@

# read the set back into fresh timer sessions
HANDOFF_STA ?= sta
HANDOFF_SIGNOFF_DIR ?= build/signoff
HANDOFF_CHECK_OUT ?= build/handoff_check
HANDOFF_CHECK_ENV := PNR='$(PNR)' STA='$(HANDOFF_STA)' PLATFORM_DIR=$(PLATFORM_DIR) PYTHON='$(PYTHON)' HANDOFF_THREADS=4
HANDOFF_CHECK_ARGS = --handoff-dir $(HANDOFF_DIR) --signoff-dir $(HANDOFF_SIGNOFF_DIR) --flat-dir build/timing/flat \
  --liberty-dir $(HANDOFF_LIBERTY_DIR) $(foreach level,$(FLOW_LEVELS),--config signoff/$(level).toml)

.PHONY: handoff-liberty
handoff-liberty: $(HANDOFF_LIBERTY)

handoff-check: handoff $(HANDOFF_LIBERTY)
	$(HANDOFF_CHECK_ENV) bash scripts/handoff_check.sh $(HANDOFF_CHECK_ARGS) --out $(HANDOFF_CHECK_OUT)

# broken copies of the set, one of them with the partition's SDCs at the period of another configuration's design
HANDOFF_CHECK_TEST_OUT ?= build/handoff_check_test

handoff-check-test: handoff $(HANDOFF_LIBERTY)
	$(HANDOFF_CHECK_ENV) bash scripts/handoff_check_test.sh $(HANDOFF_CHECK_ARGS) --kit-liberty-dir $(LIBRARY_DIR) \
	  --other-config $(HANDOFF_OTHER_CONFIG) --out $(HANDOFF_CHECK_TEST_OUT)
