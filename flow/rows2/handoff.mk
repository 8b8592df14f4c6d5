# Hand-off set of the two-row derivative

# Take the derivative's final files from the folder that its own checks link
# The grade's rules link them and remove the set whenever the derivative's flow folder changes.
ROWS2_GRADE_DIR := build/grade_$(ROWS2)
ROWS2_LEVELS := $(ROWS2_GRADE_DIR)/levels
ROWS2_HANDOFF := $(ROWS2_GRADE_DIR)/handoff

.PHONY: rows2-levels rows2-handoff rows2-handoff-check rows2-handoff-check-test

rows2-levels:
	$(ROWS2_GRADE_MAKE) $(ROWS2_LEVELS)/done

# Take each level's spare list from its spare check, run again first, which writes the list only when it passes
ROWS2_SPARE_LISTS := $(foreach level,$(FLOW_LEVELS),$(ROWS2_HANDOFF)/$(level)/spares.csv)

$(ROWS2_HANDOFF)/kse_partition/spares.csv: rows2-spare-check-partition rows2-levels
	@mkdir -p $(@D)
	cp $(ROWS2_GRADE_DIR)/spares/kse_partition_$(ROWS2).csv $@

$(ROWS2_HANDOFF)/assens_kse/spares.csv: rows2-spare-check-top rows2-levels
	@mkdir -p $(@D)
	cp $(ROWS2_GRADE_DIR)/spares/assens_kse_$(ROWS2).csv $@

# Pack the set in a sub-make on the linked layouts, which it never remakes
# Both levels hold spares, and the top takes the derivative's own bump map. A release run sets the sign-off
# folders to its own runs, so that the manifest names their reports.
ROWS2_SIGNOFF_kse_partition ?= build/signoff/kse_partition_$(ROWS2)
ROWS2_SIGNOFF_assens_kse ?= build/signoff/assens_kse_$(ROWS2)
ROWS2_SIGNOFF_LEVELS := $(ROWS2_GRADE_DIR)/signoff_levels
ROWS2_HANDOFF_SIGNED := kse_partition/kse_partition.gds=$(ROWS2_FLOW_DIR)/kse_partition/final.gds \
  kse_partition/kse_partition.lef=$(ROWS2_FLOW_DIR)/kse_partition/kse_partition.lef \
  $(foreach corner,$(FLOW_CORNERS),\
    kse_partition/kse_partition_$(corner).lib=$(ROWS2_FLOW_DIR)/kse_partition/kse_partition_$(corner).lib) \
  assens_kse/assens_kse.gds=$(ROWS2_FLOW_DIR)/assens_kse/final.gds
ROWS2_HANDOFF_CHECK_ARGS = --handoff-dir $(ROWS2_HANDOFF) --signoff-dir $(ROWS2_SIGNOFF_LEVELS) \
  --flat-dir $(ROWS2_GRADE_DIR)/timing/flat --liberty-dir $(HANDOFF_LIBERTY_DIR) \
  $(foreach config,$(ROWS2_CONFIGS),--config signoff/$(config).toml)
ROWS2_HANDOFF_MAKE = $(MAKE) --no-print-directory $(filter-out FLOW_DIR=%,$(ROWS2_FLOW_VARIABLES)) \
  FLOW_DIR=$(ROWS2_LEVELS) HANDOFF_DIR=$(ROWS2_HANDOFF) HANDOFF_BUMPS=$(ROWS2_BUMPS) \
  $(foreach level,$(FLOW_LEVELS),HANDOFF_SPARES_$(level)=$(HANDOFF_SPARE_PREFIX)) \
  HANDOFF_REPORTS="$(foreach level,$(FLOW_LEVELS),$(level)=$(ROWS2_SIGNOFF_$(level))/report.json)" \
  HANDOFF_SIGNED="$(ROWS2_HANDOFF_SIGNED)" HANDOFF_CHECK_ARGS="$(ROWS2_HANDOFF_CHECK_ARGS)" \
  HANDOFF_CHECK_OUT=$(ROWS2_GRADE_DIR)/handoff_check $(addprefix -o $(ROWS2_LEVELS)/,$(GRADE_LEVEL_FILES))

rows2-handoff: rows2-levels $(ROWS2_SPARE_LISTS)
	$(ROWS2_HANDOFF_MAKE) handoff

# Read the set back against the derivative's sign-off runs and its own flat timing
# Flat timing is timed again first, in under half a minute, so that the comparison never reads figures of an
# earlier layout. A missing or unreadable figure fails the comparison.
$(ROWS2_SIGNOFF_LEVELS)/done: rows2-levels
	rm -rf $(ROWS2_SIGNOFF_LEVELS)
	mkdir -p $(ROWS2_SIGNOFF_LEVELS)
	$(foreach level,$(FLOW_LEVELS),ln -s $(abspath $(ROWS2_SIGNOFF_$(level))) $(ROWS2_SIGNOFF_LEVELS)/$(level);)
	touch $@

rows2-handoff-check: rows2-levels rows2-flat-timing $(ROWS2_SPARE_LISTS) $(ROWS2_SIGNOFF_LEVELS)/done $(ROWS2_DESIGNS)
	$(ROWS2_HANDOFF_MAKE) handoff-check

# Show the read-back fail on broken copies of the set: a port budget dropped, the top's FF view missing, a
# partition spare flop clocked from its group's high tie, the kit's own sequential libraries, and the partition's
# SDCs at the 1.2 GHz grade's period, since the derivative keeps the product's 943 ps
rows2-handoff-check-test: rows2-handoff $(ROWS2_SIGNOFF_LEVELS)/done $(HANDOFF_LIBERTY) $(ROWS2_DESIGNS) \
    $(GRADE_DIR)/kse_partition.json
	$(HANDOFF_CHECK_ENV) bash scripts/handoff_check_test.sh $(ROWS2_HANDOFF_CHECK_ARGS) --kit-liberty-dir $(LIBRARY_DIR) \
	  --other-config signoff/kse_partition_$(GRADE).toml --spare-flop spare_g00_sdfh0 \
	  --out $(ROWS2_GRADE_DIR)/handoff_check_test
