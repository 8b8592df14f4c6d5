# Release sums

# Final netlists, DEFs and GDS of each released list, relative to the build folder: release 1.2's 1.06 GHz grade,
# release 1.4's 1.2 GHz base and ECO 2, release 1.5's two-row derivative and release 1.7's one-buffer top
# Release 1.7 laid the one-buffer top out again, so release 1.6's list of it stays in its record and is not compared.
RELEASE_SUMS_NAMES := final.v final.def final.gds
RELEASE_SUMS_RELEASES := 1_2 1_4 1_5 1_7
RELEASE_SUMS_FILES_1_2 := $(foreach level,kse_partition assens_kse,$(addprefix flow/$(level)/,$(RELEASE_SUMS_NAMES))) \
  $(addprefix eco1/flow/,$(RELEASE_SUMS_NAMES))
RELEASE_SUMS_FILES_1_4 := $(foreach level,kse_partition assens_kse,$(addprefix flow_1200/$(level)/,$(RELEASE_SUMS_NAMES))) \
  $(addprefix eco2/flow/,$(RELEASE_SUMS_NAMES))
RELEASE_SUMS_FILES_1_5 := $(foreach level,kse_partition assens_kse,$(addprefix flow_rows2/$(level)/,$(RELEASE_SUMS_NAMES)))
RELEASE_SUMS_FILES_1_7 := $(addprefix flow_onebuffer/assens_kse/,$(RELEASE_SUMS_NAMES))
RELEASE_SUMS_REFERENCES := $(foreach release,$(RELEASE_SUMS_RELEASES),runs/release_$(release).sha256)
RELEASE_SUMS_BUILD ?= build

.PHONY: release-sums release-sums-test

# Compare the rebuilt files with each release byte for byte
# Sign-off's record allows slack drift, and ECO 1 and ECO 2 start from rebuilt tops, so a change to the shared flow
# library can move a layout and still pass there. Only the exact sums show it. Every list is compared before the
# target fails.
release-sums: $(RELEASE_SUMS_REFERENCES) scripts/release_sums.py
	status=0; \
	$(foreach release,$(RELEASE_SUMS_RELEASES),$(PYTHON) scripts/release_sums.py check --build $(RELEASE_SUMS_BUILD) \
	  --sums runs/release_$(release).sha256 $(RELEASE_SUMS_FILES_$(release)) || status=1;) \
	exit $$status

# Each list on a copy of its files, unchanged, with one changed byte and with one file missing
release-sums-test: $(RELEASE_SUMS_REFERENCES) scripts/release_sums.py scripts/release_sums_test.sh
	status=0; \
	$(foreach release,$(RELEASE_SUMS_RELEASES),PYTHON=$(PYTHON) bash scripts/release_sums_test.sh $(RELEASE_SUMS_BUILD) \
	  runs/release_$(release).sha256 build/release_sums_test/release_$(release) $(RELEASE_SUMS_FILES_$(release)) \
	  || status=1;) \
	exit $$status
