BENCH_TOP ?= brookite_tb
BENCH_DIR ?= build/tb
BENCH_THREADS ?= 4
BENCH_PERIOD_NS ?= 10
BENCH_RUNS ?= workload quarter_spread quarter_grouped idle delay_edges swap_pending resets bist spi_timing \
  enables crosscheck test_passthrough
TEST ?= workload
SEED ?= 1
BENCH_POPPY_FLAGS ?=

BENCH_RTL ?= $(sort $(wildcard rtl/*.sv))
BENCH_SOURCES ?= tb/brookite_tb.sv
BENCH_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
BENCH_MODELS := \
  $(BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(BENCH_KIT)/sg13g2_io/verilog/sg13g2_io.v \
  $(BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_1024x32_c2_bm_bist.v \
  $(BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
  $(BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
BENCH_PLUSARGS = +test=$(1) +seed=$(SEED) +period_ns=$(BENCH_PERIOD_NS)

# $(1): log. A run passes with a zero exit, no BENCH FAIL and BENCH PASS as its last bench line.
define bench_verdict
	if [ $$status -ne 0 ] || grep -q '^BENCH FAIL' $(1) \
	  || [ "$$(grep '^BENCH ' $(1) | tail -n 1 || true)" != "BENCH PASS" ]; then \
	  grep -E '^(ERROR|FIGURE)' $(1) | head -n 20 || true; echo "FAIL $(1)"; exit 1; \
	fi; \
	grep '^FIGURE' $(1) || true
endef

.PHONY: sim sim-all bench bench-all bench-build crosscheck-vectors

# FOUR-STATE RUNS IN POPPY

POPPY_BENCH = poppy sim --top $(BENCH_TOP) --timescale 1ns/1ps -nospecify +define+FUNCTIONAL \
  --threads $(BENCH_THREADS) --build-threads $(BENCH_THREADS) --cache $(BENCH_DIR)/poppy_cache $(BENCH_POPPY_FLAGS) \
  $(addprefix -v ,$(BENCH_MODELS)) $(BENCH_RTL) $(BENCH_SOURCES)

sim:
	mkdir -p $(BENCH_DIR)
	status=0; $(POPPY_BENCH) --seed $(SEED) $(call BENCH_PLUSARGS,$(TEST)) \
	  > $(BENCH_DIR)/poppy_$(TEST).log 2>&1 || status=$$?; \
	$(call bench_verdict,$(BENCH_DIR)/poppy_$(TEST).log)

# A netlist run from a random start: make sim BENCH_RTL=NETLIST BENCH_POPPY_FLAGS='-initreg random:3'

sim-all:
	failed=0; for run in $(BENCH_RUNS); do \
	  echo "== $$run"; $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) sim TEST=$$run || failed=1; \
	done; exit $$failed

# VERILATOR RUNS, AS THE SIGN-OFF BENCH CHECK BUILDS THEM

BENCH_BINARY := $(BENCH_DIR)/verilator/$(BENCH_TOP)

# The kit's input pad model declares its pad inout, which Verilator refuses to drive from an input
# port of the wrapper unless ASSIGNIN is waived.
$(BENCH_BINARY): $(BENCH_RTL) $(BENCH_SOURCES)
	mkdir -p $(BENCH_DIR)/verilator
	verilator --binary --timing -Wno-fatal -Wno-ASSIGNIN -Wno-lint -Wno-style --timescale 1ns/1ps \
	  +define+FUNCTIONAL --top-module $(BENCH_TOP) -j $(BENCH_THREADS) -Mdir $(BENCH_DIR)/verilator \
	  -o $(BENCH_TOP) $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_SOURCES) > $(BENCH_DIR)/verilator_build.log 2>&1 \
	  || { tail -n 30 $(BENCH_DIR)/verilator_build.log; exit 1; }

bench-build: $(BENCH_BINARY)

bench: $(BENCH_BINARY)
	status=0; $(BENCH_BINARY) $(call BENCH_PLUSARGS,$(TEST)) > $(BENCH_DIR)/verilator_$(TEST).log 2>&1 \
	  || status=$$?; \
	$(call bench_verdict,$(BENCH_DIR)/verilator_$(TEST).log)

# Every run once, with its wall time and the total, against the 40 s that the bench check allows
bench-all: $(BENCH_BINARY)
	failed=0; total_start=$$(date +%s.%N); for run in $(BENCH_RUNS); do \
	  start=$$(date +%s.%N); status=0; \
	  $(BENCH_BINARY) $(call BENCH_PLUSARGS,$$run) > $(BENCH_DIR)/verilator_$$run.log 2>&1 || status=$$?; \
	  verdict=$$(grep '^BENCH ' $(BENCH_DIR)/verilator_$$run.log | tail -n 1 || true); \
	  [ $$status -eq 0 ] && [ "$$verdict" = "BENCH PASS" ] || { verdict="BENCH FAIL"; failed=1; }; \
	  printf '%-18s %-11s %6.2f s\n' $$run "$$verdict" $$(echo "$$(date +%s.%N) - $$start" | bc); \
	done; \
	printf 'all runs %.2f s\n' $$(echo "$$(date +%s.%N) - $$total_start" | bc); exit $$failed

# Vectors from the reference model, committed under tests/cases
crosscheck-vectors:
	python3 tests/make_crosscheck.py
