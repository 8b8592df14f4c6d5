# Release sums

# Final netlists, DEFs and GDS of each released list, relative to the build folder: release 1.9's nine levels. The
# lists of releases 1.2 to 1.8 stay in their records, since release 1.9 lays every level out anew.
RELEASE_SUMS_NAMES := final.v final.def final.gds
RELEASE_SUMS_RELEASES := 1_9
RELEASE_SUMS_FILES_1_9 := $(foreach dir,flow/kse_partition flow/assens_kse flow_eco1/assens_kse flow_1200/kse_partition \
    flow_1200/assens_kse eco2/flow flow_rows2/kse_partition flow_rows2/assens_kse flow_onebuffer/assens_kse,\
  $(addprefix $(dir)/,$(RELEASE_SUMS_NAMES)))
RELEASE_SUMS_REFERENCES := $(foreach release,$(RELEASE_SUMS_RELEASES),runs/release_$(release).sha256)
RELEASE_SUMS_BUILD ?= build

.PHONY: release-sums release-sums-test

# Compare the rebuilt files with each release byte for byte
# Sign-off's record allows slack drift, and ECO 1 and ECO 2 start from rebuilt tops, so a change to the shared flow
# library can move a layout and still pass there. Only the exact sums show it. Every list is compared before the
# target fails.
release-sums: $(RELEASE_SUMS_REFERENCES) scripts/release_sums.py
	@test -n "$(RELEASE_SUMS_RELEASES)" || { echo "release-sums: no released list matches these sources"; exit 1; }
	status=0; \
	$(foreach release,$(RELEASE_SUMS_RELEASES),$(PYTHON) scripts/release_sums.py check --build $(RELEASE_SUMS_BUILD) \
	  --sums runs/release_$(release).sha256 $(RELEASE_SUMS_FILES_$(release)) || status=1;) \
	exit $$status

# Each list on a copy of its files, unchanged, with one changed byte and with one file missing
release-sums-test: $(RELEASE_SUMS_REFERENCES) scripts/release_sums.py scripts/release_sums_test.sh
	@test -n "$(RELEASE_SUMS_RELEASES)" || { echo "release-sums-test: no released list to test"; exit 1; }
	status=0; \
	$(foreach release,$(RELEASE_SUMS_RELEASES),PYTHON=$(PYTHON) bash scripts/release_sums_test.sh $(RELEASE_SUMS_BUILD) \
	  runs/release_$(release).sha256 build/release_sums_test/release_$(release) $(RELEASE_SUMS_FILES_$(release)) \
	  || status=1;) \
	exit $$status
