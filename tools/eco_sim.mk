# MUTANT RUNS IN VERILATOR

# A mutant run leaves the RTL assertions out, as the sign-off mutant check does, so that only the
# testbench decides whether a mutant is caught. Verilator takes this as a run-time option.
MUTANT_RUN_FLAGS ?= +verilator+noassert

.PHONY: mutant-bench

mutant-bench: $(BENCH_BINARY)
	status=0; $(BENCH_BINARY) $(call BENCH_PLUSARGS,$(TEST)) $(MUTANT_RUN_FLAGS) \
	  > $(BENCH_DIR)/verilator_$(TEST).log 2>&1 || status=$$?; \
	$(call bench_verdict,$(BENCH_DIR)/verilator_$(TEST).log)
