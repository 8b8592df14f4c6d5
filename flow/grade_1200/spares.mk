# Spare cell checks of the grade's base levels and of ECO 2's top

SPARE_GROUP ?= flow/lib/spare_group.tcl
SPARE_DIR ?= $(GRADE_DIR)/spares
SPARE_PARTITION_DEF ?= $(GRADE_FLOW_DIR)/kse_partition/final.def
SPARE_TOP_DEF ?= $(GRADE_FLOW_DIR)/assens_kse/final.def
SPARE_ECO_DEF ?= build/eco2/flow/final.def
SPARE_ECO_TAKEN ?= build/eco2/flow/spares_taken.txt
SPARE_PARTITION_LEFS ?= $(FLOW_CELL_LEFS) $(FLOW_LEFS_kse_partition)
SPARE_TOP_LEFS ?= $(FLOW_CELL_LEFS) $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef $(GRADE_FLOW_DIR)/kse_partition/kse_partition.lef
spare_settings = flow/$(1)/setup.tcl $(GRADE_SETTINGS_DIR)/$(1).tcl

# accepted group counts
# The top's upper bound is the most groups that fit in its 40 um2, which the area check holds as well.
SPARE_GROUPS_kse_partition ?= 7 8
SPARE_GROUPS_assens_kse ?= 10 16
SPARE_AREA_assens_kse ?= 40

SPARE_CHECK = set -o pipefail; $(PYTHON) scripts/check_spares.py

# checks of both base levels, which sign-off runs beside ECO 2's
GRADE_SPARE_CHECKS := spare-check-partition spare-check-top

.PHONY: spare-check-partition spare-check-top spare-check-eco2 spare-check-test spare-check-placed

# The layouts are left out of the prerequisites, so that these checks never start a flow. A missing layout or
# list fails in the check itself.
spare-check-partition:
	@mkdir -p $(SPARE_DIR)
	$(SPARE_CHECK) base $(SPARE_PARTITION_DEF) --label kse_partition_$(GRADE) --lef $(SPARE_PARTITION_LEFS) \
	  --group $(SPARE_GROUP) --settings $(call spare_settings,kse_partition) --groups $(SPARE_GROUPS_kse_partition) \
	  --csv $(SPARE_DIR)/kse_partition_$(GRADE).csv | tee $(SPARE_DIR)/kse_partition_$(GRADE).txt

spare-check-top:
	@mkdir -p $(SPARE_DIR)
	$(SPARE_CHECK) base $(SPARE_TOP_DEF) --label assens_kse_$(GRADE) --lef $(SPARE_TOP_LEFS) \
	  --group $(SPARE_GROUP) --settings $(call spare_settings,assens_kse) --groups $(SPARE_GROUPS_assens_kse) \
	  --max-area $(SPARE_AREA_assens_kse) --ring u_ring. \
	  --csv $(SPARE_DIR)/assens_kse_$(GRADE).csv | tee $(SPARE_DIR)/assens_kse_$(GRADE).txt

# ECO 2's top against the base's
spare-check-eco2:
	@mkdir -p $(SPARE_DIR)
	$(SPARE_CHECK) eco $(SPARE_ECO_DEF) --label assens_kse_$(GRADE)_eco2 --base $(SPARE_TOP_DEF) \
	  --taken $(SPARE_ECO_TAKEN) --lef $(SPARE_TOP_LEFS) --group $(SPARE_GROUP) \
	  --csv $(SPARE_DIR)/assens_kse_$(GRADE)_eco2.csv | tee $(SPARE_DIR)/assens_kse_$(GRADE)_eco2.txt

# Bad copies of a small layout that the test builds, which needs no layout run
spare-check-test:
	$(PYTHON) scripts/check_spares_test.py --lef $(FLOW_CELL_LEFS) $(FLOW_LEFS_kse_partition) --group $(SPARE_GROUP) \
	  --work $(SPARE_DIR)/test

# The placed partition, as CI builds it
spare-check-placed: $(GRADE_FLOW_DIR)/kse_partition/place.def
	$(MAKE) --no-print-directory spare-check-partition SPARE_PARTITION_DEF=$< SPARE_DIR=$(GRADE_DIR)/spares_placed

# Picture of the base top with every spare cell ringed, and of ECO 2's top with the spares that it took
SPARE_PICTURE := $(SPARE_DIR)/assens_kse_$(GRADE)_spares.png

$(SPARE_PICTURE): $(SPARE_TOP_DEF) flow/lib/picture.py $(FLOW_PICTURE_BUMPS_assens_kse)
	@mkdir -p $(@D)
	awk '/^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 } inside && $$2 ~ /^spare_g/ { print $$2 }' \
	  $(SPARE_TOP_DEF) > $(SPARE_DIR)/assens_kse_$(GRADE)_spares.txt
	QT_QPA_PLATFORM=offscreen $(FLOW_PICTURE_PYTHON) flow/lib/picture.py --def $< --out $@ \
	  --lef $(SPARE_TOP_LEFS) --layers OUTLINE M5.PIN M6 M7 --width $(FLOW_PICTURE_WIDTH) \
	  --bumps $(FLOW_PICTURE_BUMPS_assens_kse) --mark $(SPARE_DIR)/assens_kse_$(GRADE)_spares.txt

.PHONY: spare-pictures
spare-pictures: $(SPARE_PICTURE) build/eco2/flow/routed.png
	@for file in $^; do test $$(stat -c %s $$file) -lt 200000 || { echo "spares: $$file is 200 KB or more"; exit 1; }; done
	cp $(SPARE_PICTURE) doc/img/assens_kse_$(GRADE)_spares.png
	cp build/eco2/flow/routed.png doc/img/assens_kse_$(GRADE)_eco2_routed.png
