# Functional ECO 2: the ECC error flag and a new ID on the 1.2 GHz grade's top

ECO2_DIR := build/eco2
ECO2_SRC := $(ECO2_DIR)/src
ECO2_PATCHES := $(ECO1_PATCHES) $(sort $(wildcard eco/eco2/*.patch))
ECO2_DESIGN := $(ECO2_DIR)/assens_kse_$(GRADE)_eco2.json
ECO2_SDC := constraints/assens_kse_$(GRADE).func.sdc

.PHONY: eco2-source eco2-function

# Apply ECO 1's patches and then ECO 2's to a copy of the sources, and describe the copy at the grade's period
eco2-source: $(ECO2_DESIGN)

$(ECO2_DESIGN): $(ECO2_PATCHES) $(ECO1_SOURCES) eco/eco1_design.py scripts/grade_design.py $(ECO2_SDC)
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	cp -r $(ECO1_TREES) $(ECO2_SRC)/
	for patch in $(ECO2_PATCHES); do \
	  echo "eco2: applying $$patch"; \
	  patch -d $(ECO2_SRC) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	$(PYTHON) eco/eco1_design.py $(ECO2_SRC)/designs/assens_kse.json $(ECO2_SRC) $(ECO2_DIR)/copy.json
	$(PYTHON) scripts/grade_design.py $(ECO2_DIR)/copy.json $@ --period-ns $(GRADE_PERIOD_NS) --sdc $(ECO2_SDC)

# Sign-off's lock, design and bench checks on the patched copy at the grade's period
eco2-function: $(ECO2_DESIGN)
	signoff run signoff/assens_kse_$(GRADE)_eco2.toml --only lock,design,bench -j 4 \
	  --out build/signoff/assens_kse_$(GRADE)_eco2.function

# Metal-only stage on the base's final top: the patch on spare cells, the changed nets routed with every other net
# held, and their wires spliced into the patched layout
ECO2_FLOW := $(ECO2_DIR)/flow
ECO2_BASE := $(GRADE_FLOW_DIR)/assens_kse
ECO2_LEFS := $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef $(GRADE_FLOW_DIR)/kse_partition/kse_partition.lef
ECO2_STAGE_ENV = NUM_CORES=$(FLOW_NUM_CORES) DONT_USE_FILE=$(FLOW_CELL_LIST) \
  SDC_FILE=constraints/assens_kse_$(GRADE).func.sdc SHIFT_SDC_FILE=constraints/assens_kse_$(GRADE).shift.sdc \
  ADDITIONAL_LEFS="$(ECO2_LEFS)" ADDITIONAL_LIBS="$(FLOW_LIBS_assens_kse)" GRADE_SETTINGS=$(GRADE_SETTINGS_DIR)/assens_kse.tcl \
  RESULTS_DIR=$(ECO2_FLOW)
ECO2_STAGE_INPUTS := flow/assens_kse/setup.tcl $(GRADE_SETTINGS_DIR)/assens_kse.tcl $(FLOW_LIB) $(FLOW_ECO_LIB) $(TOP_LIB) \
  constraints/assens_kse_$(GRADE).func.sdc constraints/assens_kse_$(GRADE).shift.sdc $(ECO1_PLATFORM)/done $(ECO2_LEFS) \
  $(foreach corner,$(FLOW_REPAIR_CORNERS),$(GRADE_FLOW_DIR)/kse_partition/kse_partition_$(corner).lib)

define eco2_stage
	@mkdir -p $(ECO2_FLOW)
	@echo "eco2: $(1), log in $(ECO2_FLOW)/$(1).log"
	@$(ECO2_STAGE_ENV) $(2) $(PNR) -exit flow/assens_kse/$(1).tcl > $(ECO2_FLOW)/$(1).log 2>&1 \
	  || { tail -n 30 $(ECO2_FLOW)/$(1).log; echo "eco2: $(1) failed"; exit 1; }
endef

$(ECO2_FLOW)/eco2_patched.def $(ECO2_FLOW)/eco2_changed_nets.txt $(ECO2_FLOW)/spares_taken.txt $(ECO2_FLOW)/eco2_cells.txt \
    $(ECO2_FLOW)/eco2_before.txt &: flow/assens_kse/eco2.tcl $(ECO2_BASE)/final.odb $(ECO2_STAGE_INPUTS)
	$(call eco2_stage,eco2,PLATFORM_DIR=$(ECO1_PLATFORM) CORNER="$(FLOW_REPAIR_CORNERS)" ECO_START_DB=$(ECO2_BASE)/final.odb)
	@grep '^eco2: .* takes \|^eco2: .* spares taken' $(ECO2_FLOW)/eco2.log

$(ECO2_FLOW)/eco2_routed.def: $(ECO2_FLOW)/eco2_patched.def $(ECO2_FLOW)/eco2_changed_nets.txt flow/assens_kse/eco2_route.tcl \
    $(ECO2_STAGE_INPUTS)
	$(call eco2_stage,eco2_route,PLATFORM_DIR=$(PLATFORM_DIR) CORNER=SS ECO_PATCHED_DEF=$(ECO2_FLOW)/eco2_patched.def \
	  ECO_CHANGED_NETS=$(ECO2_FLOW)/eco2_changed_nets.txt)
	@grep '^eco2: ' $(ECO2_FLOW)/eco2_route.log

$(ECO2_FLOW)/eco2_spliced.def: $(ECO2_FLOW)/eco2_routed.def $(ECO2_FLOW)/eco2_patched.def $(ECO2_FLOW)/eco2_changed_nets.txt \
    scripts/splice_nets.py
	$(PYTHON) scripts/splice_nets.py --patched $(ECO2_FLOW)/eco2_patched.def --routed $(ECO2_FLOW)/eco2_routed.def \
	  --nets $(ECO2_FLOW)/eco2_changed_nets.txt --out $@

$(ECO2_FLOW)/final.odb $(ECO2_FLOW)/final.def $(ECO2_FLOW)/final.v $(ECO2_FLOW)/final.spef &: $(ECO2_FLOW)/eco2_spliced.def \
    $(ECO2_FLOW)/eco2_before.txt flow/assens_kse/eco2_final.tcl $(ECO2_STAGE_INPUTS)
	$(call eco2_stage,eco2_final,PLATFORM_DIR=$(ECO1_PLATFORM) CORNER="$(FLOW_REPAIR_CORNERS)" \
	  ECO_SPLICED_DEF=$(ECO2_FLOW)/eco2_spliced.def)
	@sed -n '/^eco2: slack before/,/^eco2:   shift_FF *hold/p' $(ECO2_FLOW)/eco2_final.log

# the chains stay the base's
$(ECO2_FLOW)/chains.txt: $(ECO2_BASE)/chains.txt
	@mkdir -p $(@D)
	cp $< $@

$(ECO2_FLOW)/final.gds: $(ECO2_FLOW)/final.def $(ECO2_BASE)/cells.gds flow/lib/gds.py
	@echo "eco2: gds, log in $(ECO2_FLOW)/gds.log"
	$(FLOW_GDS_PYTHON) flow/lib/gds.py --def $< --out $@ --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(FLOW_CELL_LEFS) $(ECO2_LEFS) --gds $(ECO2_BASE)/cells.gds \
	  --allow-empty 'fake.*' > $(ECO2_FLOW)/gds.log 2>&1 || { tail -n 20 $(ECO2_FLOW)/gds.log; exit 1; }
	@tail -n 3 $(ECO2_FLOW)/gds.log

# picture of the ECO'd top with the spares that it took ringed
$(ECO2_FLOW)/routed.png: $(ECO2_FLOW)/final.def $(ECO2_FLOW)/spares_taken.txt flow/lib/picture.py $(FLOW_PICTURE_BUMPS_assens_kse)
	QT_QPA_PLATFORM=offscreen $(FLOW_PICTURE_PYTHON) flow/lib/picture.py --def $< --out $@ \
	  --lef $(FLOW_CELL_LEFS) $(ECO2_LEFS) --layers OUTLINE M5.PIN M6 M7 --width $(FLOW_PICTURE_WIDTH) \
	  --bumps $(FLOW_PICTURE_BUMPS_assens_kse) --mark $(ECO2_FLOW)/spares_taken.txt

.PHONY: eco2-stage eco2
eco2-stage: $(ECO2_FLOW)/final.odb $(ECO2_FLOW)/chains.txt
eco2: eco2-stage $(ECO2_FLOW)/final.gds $(ECO2_FLOW)/routed.png \
  $(foreach corner,$(FLOW_CORNERS),$(ECO2_FLOW)/assens_kse_$(corner).spef)

# Parasitics of the ECO'd top, extracted as sign-off extracts them, for the own checks and the hand-off set
$(ECO2_FLOW)/handoff.spef: $(ECO2_FLOW)/final.def scripts/handoff_extract.tcl $(ECO2_LEFS)
	@echo "eco2: parasitics, log in $(ECO2_FLOW)/handoff_spef.log"
	@PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(FLOW_NUM_CORES) ADDITIONAL_LEFS="$(ECO2_LEFS)" DEF_FILE=$< SPEF_FILE=$@ \
	  $(HANDOFF_OPENROAD) -exit -no_splash scripts/handoff_extract.tcl > $(ECO2_FLOW)/handoff_spef.log 2>&1 \
	  || { tail -n 20 $(ECO2_FLOW)/handoff_spef.log; echo "eco2: parasitics failed"; exit 1; }
	@grep -h 'RCX-0443' $(ECO2_FLOW)/handoff_spef.log

$(foreach corner,$(FLOW_CORNERS),$(ECO2_FLOW)/assens_kse_$(corner).spef): $(ECO2_FLOW)/assens_kse_%.spef: $(ECO2_FLOW)/handoff.spef
	cp $< $@
