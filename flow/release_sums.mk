# Release sums

# Final netlists, DEFs and GDS of the 1.06 GHz grade, relative to the build folder
RELEASE_SUMS_FILES := $(foreach level,kse_partition assens_kse,$(foreach name,final.v final.def final.gds,flow/$(level)/$(name))) \
  $(foreach name,final.v final.def final.gds,eco1/flow/$(name))
RELEASE_SUMS_REFERENCE := runs/release_1_2.sha256
RELEASE_SUMS_BUILD ?= build

.PHONY: release-sums release-sums-test

# Compare the rebuilt files with the release byte for byte
# Sign-off's record allows slack drift, and ECO 1 starts from the rebuilt release 1.1 top, so a change to the
# shared flow library can move both and still pass there. Only the exact sums show it.
release-sums: $(RELEASE_SUMS_REFERENCE) scripts/release_sums.py
	$(PYTHON) scripts/release_sums.py check --build $(RELEASE_SUMS_BUILD) --sums $(RELEASE_SUMS_REFERENCE) \
	  $(RELEASE_SUMS_FILES)

release-sums-test: $(RELEASE_SUMS_REFERENCE) scripts/release_sums.py scripts/release_sums_test.sh
	PYTHON=$(PYTHON) bash scripts/release_sums_test.sh $(RELEASE_SUMS_BUILD) $(RELEASE_SUMS_REFERENCE) \
	  build/release_sums_test $(RELEASE_SUMS_FILES)
