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

.PHONY: sim sim-all bench bench-all bench-build bench-tolerance crosscheck-vectors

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

# CLOCK TOLERANCE

# CLK and C16I may each be 100 ppm off nominal, so every run goes once with the CLK period 200 ppm
# short and once 200 ppm long against the bench's nominal C16I, the two ends of their ratio. A run
# passes as in bench, and only if its log names the period that it was given.
BENCH_TOLERANCE_PERIODS ?= 9.998 10.002

bench-tolerance: $(BENCH_BINARY)
	failed=0; passed=0; for period in $(BENCH_TOLERANCE_PERIODS); do for run in $(BENCH_RUNS); do \
	  log=$(BENCH_DIR)/tolerance_$${period}_$$run.log; status=0; \
	  $(BENCH_BINARY) +test=$$run +seed=$(SEED) +period_ns=$$period > $$log 2>&1 || status=$$?; \
	  verdict=$$(grep '^BENCH ' $$log | tail -n 1 || true); \
	  if [ $$status -eq 0 ] && [ "$$verdict" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' $$log \
	    && grep -q "clk period $$(printf '%.3f' $$period) ns" $$log; then \
	    passed=$$((passed + 1)); printf 'tolerance: %s ns %-34s PASS\n' $$period $$run; \
	  else \
	    failed=$$((failed + 1)); printf 'tolerance: %s ns %-34s FAIL (exit %s, %s)\n' $$period $$run $$status $$log; \
	    grep -E '^(ERROR|%Error)' $$log | head -n 3 || true; \
	  fi; \
	done; done; \
	echo "tolerance: $$passed passed, $$failed failed"; [ $$failed -eq 0 ] && [ $$passed -gt 0 ]

# Vectors from the reference model, committed under tests/cases
crosscheck-vectors:
	python3 tests/make_crosscheck.py

# FIFO POINTER UNIT TEST IN POPPY

POINTER_DIR ?= build/unit/fifo_pointer
POINTER_DEPTHS ?= 2 3 4 5 6 7 8
POINTER_THREADS ?= 2
POINTER_SOURCES ?= rtl/clock_gate.sv rtl/synchronizer.sv rtl/fifo_pointer.sv tests/unit/fifo_pointer_tb.sv
# Expanded late, so that the default PDK_ROOT of the Makefile applies
POINTER_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
POINTER_MODELS = $(POINTER_KIT)/sg13g2_udp.v $(POINTER_KIT)/sg13g2_stdcell.v

# Lint findings under Verilator's rules fail the build
POPPY_POINTER = poppy sim --top fifo_pointer_tb --timescale 1ns/1ps -nospecify --verilator-lints -W all \
  --threads $(POINTER_THREADS) --build-threads $(POINTER_THREADS) --cache $(POINTER_DIR)/poppy_cache \
  $(addprefix -v ,$(POINTER_MODELS)) $(POINTER_SOURCES)

.PHONY: pointer-test

# Each depth is built and run on its own. It passes with a zero exit and its own PASS line.
pointer-test:
	@command -v poppy > /dev/null || { echo "FAIL: poppy not found"; exit 1; }
	mkdir -p $(POINTER_DIR)
	@failed=0; for depth in $(POINTER_DEPTHS); do \
	  log=$(POINTER_DIR)/depth$$depth.log; status=0; \
	  $(POPPY_POINTER) -G DEPTH=$$depth --seed $(SEED) > $$log 2>&1 || status=$$?; \
	  if [ $$status -eq 0 ] && grep -q "^fifo_pointer_tb DEPTH=$$depth: PASS" $$log; then \
	    echo "DEPTH=$$depth PASS"; \
	  else \
	    tail -n 20 $$log; echo "DEPTH=$$depth FAIL (exit $$status, $$log)"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$(( $(words $(POINTER_DEPTHS)) - failed )) passed, $$failed failed"; [ $$failed -eq 0 ]
