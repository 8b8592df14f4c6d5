# First pass of the 1.2 GHz grade: the released layouts timed at the grade's period

FIRST_PASS_DIR ?= $(GRADE_DIR)/first_pass
FIRST_PASS_PARTITION_DIR ?= build/flow/kse_partition
FIRST_PASS_TOP_DIR ?= $(ECO1_DIR)/flow
FIRST_PASS_PARTITION_SDC ?= constraints/kse_partition_$(GRADE).func.sdc
FIRST_PASS_TOP_SDC ?= constraints/assens_kse_$(GRADE).func.sdc
FIRST_PASS_CLASSES ?= $(GRADE_SETTINGS_DIR)/first_pass_classes.tcl
FIRST_PASS_RECORD ?= runs/grade_$(GRADE)_first_pass.rst
FIRST_PASS_LEVELS := kse_partition assens_kse

# The layouts are read where they lie and are no prerequisites, so that no rule of the flow rebuilds them: the
# session checks each file itself.
FIRST_PASS_ENV = PLATFORM_DIR=$(PLATFORM_DIR) TIMING_THREADS=4 FIRST_PASS_OUT=$(abspath $(FIRST_PASS_DIR)) \
  FIRST_PASS_CLASSES=$(abspath $(FIRST_PASS_CLASSES))
FIRST_PASS_kse_partition = FIRST_PASS_NETLIST=$(abspath $(FIRST_PASS_PARTITION_DIR)/final.v) \
  FIRST_PASS_SPEF=$(abspath $(FIRST_PASS_PARTITION_DIR)/kse_partition_SS.spef) \
  FIRST_PASS_SDC=$(abspath $(FIRST_PASS_PARTITION_SDC))
FIRST_PASS_assens_kse = FIRST_PASS_NETLIST=$(abspath $(FIRST_PASS_TOP_DIR)/final.v) \
  FIRST_PASS_SPEF=$(abspath $(FIRST_PASS_TOP_DIR)/assens_kse_SS.spef) \
  FIRST_PASS_PARTITION_LIB=$(abspath $(FIRST_PASS_PARTITION_DIR)/kse_partition_SS.lib) \
  FIRST_PASS_PARTITION_LEF=$(abspath $(FIRST_PASS_PARTITION_DIR)/kse_partition.lef) \
  FIRST_PASS_SDC=$(abspath $(FIRST_PASS_TOP_SDC))

.PHONY: grade-first-pass grade-first-pass-test

# Run one timer session on a level
define first_pass_session
	@echo "first_pass: $(1), log in $(FIRST_PASS_DIR)/$(1).log"
	@$(FIRST_PASS_ENV) FIRST_PASS_LEVEL=$(1) $(FIRST_PASS_$(1)) $(PNR) -exit $(abspath scripts/grade_first_pass.tcl) \
	  > $(FIRST_PASS_DIR)/$(1).log 2>&1; status=$$?; grep '^first_pass: ' $(FIRST_PASS_DIR)/$(1).log; exit $$status
endef

# Time each level, then write the tables into the record
# Give FIRST_PASS_RECORD empty to time other layouts or constraints without touching the record.
grade-first-pass:
	mkdir -p $(FIRST_PASS_DIR)
	rm -f $(FIRST_PASS_DIR)/*.log $(FIRST_PASS_DIR)/*.tsv $(FIRST_PASS_DIR)/*.rpt
	$(call first_pass_session,kse_partition)
	$(call first_pass_session,assens_kse)
	$(PYTHON) scripts/grade_first_pass.py --out $(FIRST_PASS_DIR) --levels $(FIRST_PASS_LEVELS) \
	  $(if $(FIRST_PASS_RECORD),--record $(FIRST_PASS_RECORD))

# The check seen to fail on a class that matches nothing, a class without a path and a missing file
grade-first-pass-test:
	PNR='$(PNR)' PYTHON='$(PYTHON)' PLATFORM_DIR=$(PLATFORM_DIR) FIRST_PASS_PARTITION_DIR=$(FIRST_PASS_PARTITION_DIR) \
	  FIRST_PASS_CLASSES=$(FIRST_PASS_CLASSES) SDC=$(FIRST_PASS_PARTITION_SDC) \
	  bash scripts/grade_first_pass_test.sh $(FIRST_PASS_DIR)_test
