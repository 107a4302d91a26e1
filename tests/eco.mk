# METAL-ONLY REVISION TESTS

include tools/eco_sim.mk

# The patched testbench runs on the patched RTL under build/eco, apart from the release bench. The
# sign-off bench check takes at most twelve runs, so each swap cancel run follows a short release
# run in the same simulation, as in eco/design.json.
ECO_BENCH_DIR := $(ECO_DIR)/tb
ECO_BENCH_RUNS := workload quarter_spread quarter_grouped idle,swap_cancel delay_edges swap_pending resets bist \
  spi_timing enables crosscheck,crosscheck_cancel test_passthrough
ECO_VECTOR_DIR := $(ECO_DIR)/vectors
ECO_MUTANT_DIR := $(ECO_DIR)/mutants

.PHONY: eco-model-test eco-bench eco-crosscheck-vectors eco-mutants

eco-model-test: $(STAMPS)/eco_sources.done
	cd $(ECO_SOURCES) && python3 -m pytest -q -p no:cacheprovider model

# The patched RTL is listed once its copies exist, so the list is taken in the recipe
eco-bench: $(STAMPS)/eco_sources.done
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) bench-all \
	  BENCH_RTL="$$(ls $(ECO_SOURCES)/rtl/*.sv | tr '\n' ' ')" BENCH_SOURCES=$(ECO_SOURCES)/tb/brookite_tb.sv \
	  BENCH_DIR=$(ECO_BENCH_DIR) BENCH_RUNS="$(ECO_BENCH_RUNS)"

# The cancel vectors come from the patched model. Its default vectors must still equal the locked ones.
eco-crosscheck-vectors: $(STAMPS)/eco_sources.done
	python3 $(ECO_SOURCES)/tests/make_crosscheck.py --cancel --model-dir $(ECO_SOURCES)/model --out tests/cases
	python3 $(ECO_SOURCES)/tests/make_crosscheck.py --model-dir $(ECO_SOURCES)/model --out $(ECO_VECTOR_DIR)
	for part in inputs outputs commands; do \
	  cmp $(ECO_VECTOR_DIR)/crosscheck_$$part.hex tests/cases/crosscheck_$$part.hex || exit 1; \
	done

eco-mutants: $(STAMPS)/eco_sources.done
	python3 tests/eco_mutants.py --patch eco/rtl.patch --sources $(ECO_SOURCES) --work $(ECO_MUTANT_DIR) \
	  --make "$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))"
