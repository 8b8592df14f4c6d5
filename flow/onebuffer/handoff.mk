# Hand-off set of the one-buffer derivative

ONEBUFFER_HANDOFF := $(ONEBUFFER_CHECK_DIR)/handoff

.PHONY: onebuffer-handoff onebuffer-handoff-check onebuffer-handoff-check-test

# Take the top's spare list from its spare check, run again first, which writes the list only when it passes
# The released partition holds no spares, so its netlist's report checks that none is there.
$(ONEBUFFER_HANDOFF)/assens_kse/spares.csv: onebuffer-spare-check
	@mkdir -p $(@D)
	cp $(ONEBUFFER_SPARE_DIR)/$(ONEBUFFER_CONFIG).csv $@

# Pack the set in a sub-make on the linked layouts, which it never remakes
# The top takes the derivative's own bump map and settings. A release run sets the sign-off folders to its own
# runs, so that the manifest names their reports.
ONEBUFFER_SIGNOFF_kse_partition ?= build/signoff/kse_partition
ONEBUFFER_SIGNOFF_assens_kse ?= build/signoff/$(ONEBUFFER_CONFIG)
ONEBUFFER_SIGNOFF_LEVELS := $(ONEBUFFER_CHECK_DIR)/signoff_levels
ONEBUFFER_HANDOFF_CONFIGS := signoff/kse_partition.toml signoff/$(ONEBUFFER_CONFIG).toml
ONEBUFFER_HANDOFF_SIGNED := assens_kse/assens_kse.gds=$(ONEBUFFER_FLOW_DIR)/assens_kse/final.gds
ONEBUFFER_HANDOFF_CHECK_ARGS = --handoff-dir $(ONEBUFFER_HANDOFF) --signoff-dir $(ONEBUFFER_SIGNOFF_LEVELS) \
  --flat-dir $(ONEBUFFER_CHECK_DIR)/timing/flat --liberty-dir $(HANDOFF_LIBERTY_DIR) \
  $(addprefix --config ,$(ONEBUFFER_HANDOFF_CONFIGS))
ONEBUFFER_HANDOFF_MAKE = $(MAKE) --no-print-directory FLOW_DIR=$(ONEBUFFER_LEVELS) \
  FLOW_GRADE_SETTINGS_assens_kse=$(ONEBUFFER_SETTINGS_DIR)/assens_kse.tcl \
  HANDOFF_DIR=$(ONEBUFFER_HANDOFF) HANDOFF_BUMPS=$(ONEBUFFER_BUMPS) HANDOFF_SPARES_assens_kse=$(HANDOFF_SPARE_PREFIX) \
  HANDOFF_REPORTS="$(foreach level,$(FLOW_LEVELS),$(level)=$(ONEBUFFER_SIGNOFF_$(level))/report.json)" \
  HANDOFF_SIGNED="$(ONEBUFFER_HANDOFF_SIGNED)" HANDOFF_CHECK_ARGS="$(ONEBUFFER_HANDOFF_CHECK_ARGS)" \
  HANDOFF_CHECK_OUT=$(ONEBUFFER_CHECK_DIR)/handoff_check $(addprefix -o $(ONEBUFFER_LEVELS)/,$(ONEBUFFER_LEVEL_FILES))

onebuffer-handoff: onebuffer-levels $(ONEBUFFER_HANDOFF)/assens_kse/spares.csv
	$(ONEBUFFER_HANDOFF_MAKE) handoff

# Read the set back against the sign-off runs and the derivative's own flat timing
# Flat timing is timed again first, so that the comparison never reads figures of an earlier layout. A missing
# or unreadable figure fails the comparison.
.PHONY: $(ONEBUFFER_SIGNOFF_LEVELS)
$(ONEBUFFER_SIGNOFF_LEVELS):
	rm -rf $@
	mkdir -p $@
	$(foreach level,$(FLOW_LEVELS),ln -s $(abspath $(ONEBUFFER_SIGNOFF_$(level))) $@/$(level);)

onebuffer-handoff-check: onebuffer-levels onebuffer-flat-timing $(ONEBUFFER_HANDOFF)/assens_kse/spares.csv \
    $(ONEBUFFER_SIGNOFF_LEVELS) $(ONEBUFFER_DESIGN)
	$(ONEBUFFER_HANDOFF_MAKE) handoff-check

# Show the read-back fail on broken copies of the set: a port budget dropped, the top's FF view missing, a top
# spare flop clocked from its group's high tie, the kit's own sequential libraries, and the partition's SDCs at
# the 1.2 GHz grade's period
onebuffer-handoff-check-test: onebuffer-handoff $(ONEBUFFER_SIGNOFF_LEVELS) $(HANDOFF_LIBERTY) $(ONEBUFFER_DESIGN) \
    $(GRADE_DIR)/kse_partition.json
	$(HANDOFF_CHECK_ENV) bash scripts/handoff_check_test.sh $(ONEBUFFER_HANDOFF_CHECK_ARGS) --kit-liberty-dir $(LIBRARY_DIR) \
	  --other-config signoff/kse_partition_$(GRADE).toml --spare-flop spare_g00_sdfh0 --spare-level assens_kse \
	  --out $(ONEBUFFER_CHECK_DIR)/handoff_check_test
