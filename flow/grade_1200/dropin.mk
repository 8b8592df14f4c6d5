# Drop-in check of the 1.2 GHz grade against the released 1.06 GHz layouts

DROPIN_REFERENCE_DIR ?= build/flow
DROPIN_TOP ?= $(GRADE_FLOW_DIR)/assens_kse/final.def
DROPIN_TOP_REFERENCE ?= $(DROPIN_REFERENCE_DIR)/assens_kse/final.def
DROPIN_PARTITION ?= $(GRADE_FLOW_DIR)/kse_partition/final.def
DROPIN_PARTITION_REFERENCE ?= $(DROPIN_REFERENCE_DIR)/kse_partition/final.def
DROPIN_ABSTRACT ?= $(GRADE_FLOW_DIR)/kse_partition/kse_partition.lef
DROPIN_ABSTRACT_REFERENCE ?= $(DROPIN_REFERENCE_DIR)/kse_partition/kse_partition.lef
DROPIN_CONFIG ?= signoff/assens_kse_$(GRADE).toml
DROPIN_CONFIG_REFERENCE ?= signoff/assens_kse.toml

DROPIN_ARGS = --top $(DROPIN_TOP) $(DROPIN_TOP_REFERENCE) \
  --partition $(DROPIN_PARTITION) $(DROPIN_PARTITION_REFERENCE) \
  --abstract $(DROPIN_ABSTRACT) $(DROPIN_ABSTRACT_REFERENCE) \
  --config $(DROPIN_CONFIG) $(DROPIN_CONFIG_REFERENCE)

.PHONY: grade-dropin grade-dropin-test

# The layouts are left out of the prerequisites, so that this check never starts either flow. A missing layout
# fails in the check itself.
grade-dropin:
	@mkdir -p $(GRADE_DIR)
	set -o pipefail; $(PYTHON) scripts/check_dropin.py $(DROPIN_ARGS) | tee $(GRADE_DIR)/dropin.txt

# Bad copies of the 1.06 GHz layouts and configuration, which need no grade layout
grade-dropin-test:
	$(PYTHON) scripts/check_dropin_test.py --top $(DROPIN_TOP_REFERENCE) --partition $(DROPIN_PARTITION_REFERENCE) \
	  --abstract $(DROPIN_ABSTRACT_REFERENCE) --config $(DROPIN_CONFIG) $(DROPIN_CONFIG_REFERENCE) \
	  --work $(GRADE_DIR)/dropin_test
