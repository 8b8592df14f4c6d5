# ECO 2's bench bite check

# Patched bench against the base's RTL (the patched copy with ECO 2's RTL patch taken back) and against the mutants
# in eco/eco2/mutants, every run of each copy on the simulator. The bench must fail on every one and pass on the
# patched copy. The target takes about three minutes, and CI runs it in a group of its own.
ECO2_BITE_DIR := $(ECO2_DIR)/bite
ECO2_MUTANTS := $(sort $(wildcard eco/eco2/mutants/*.patch))

.PHONY: eco2-bench-bite eco2-bench-bite-test
eco2-bench-bite: $(ECO2_DESIGN)
	SIMULATOR='$(SIM_RUN)' bash eco/bench_bite.sh --label ECO2 --source $(ECO2_SRC) --out $(ECO2_BITE_DIR) \
	  --reverse base=eco/eco2/rtl.patch $(ECO2_MUTANTS)

# Show the check fail on a mutant that changes nothing, ECO 2's RTL patch applied a second time, a mutant that
# does not compile and a missing simulator
eco2-bench-bite-test: $(ECO2_DESIGN)
	SIMULATOR='$(SIM_RUN)' bash eco/bench_bite_test.sh $(ECO2_SRC) $(ECO2_DIR)/bite_test ECO2 eco/eco2/rtl.patch
