SIMULATOR ?= poppy
SIMULATOR_THREADS ?= 4
CHECKS_DIR ?= build/checks

FLOW_WORK ?= build/flow
FLOW_RESULTS ?= $(FLOW_WORK)/results/ihp-sg13g2/brookite/base
FLOW_REPORTS ?= $(FLOW_WORK)/reports/ihp-sg13g2/brookite/base
SCAN_NETLIST ?= $(FLOW_RESULTS)/6_final.v
SCAN_CHAIN_REPORT ?= $(FLOW_REPORTS)/scan_chains.rpt
RESET_NETLIST ?= $(SCAN_NETLIST)
RESET_RTL ?= $(wildcard rtl/*.sv)
RESET_ARGS ?=
SPARE_USED ?=
SPARE_USED_ARGS = $(if $(SPARE_USED),--used $(SPARE_USED))

KIT_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_MODELS := \
  $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(KIT_MODELS)/sg13g2_io/verilog/sg13g2_io.v \
  $(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_2P_1024x32_c2_bm_bist.v \
  $(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
  $(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# Netlists run from X on the kit's zero-delay models.
SIMULATE = $(SIMULATOR) sim --threads $(SIMULATOR_THREADS) --build-threads $(SIMULATOR_THREADS) -nospecify \
  $(addprefix -v ,$(CELL_MODELS))

# $(1): log, $(2): line prefix to show. A run passes only with a zero exit and its PASS line.
define simulation_result
	grep "^$(2)" $(1) || true; \
	if [ $$status -ne 0 ] || ! grep -q "^$(2): PASS" $(1); then \
	  tail -n 20 $(1); echo "$(2) run failed, see $(1)"; exit 1; \
	fi
endef

.PHONY: scan-shift reset-sim reset-sim-rtl reset-sim-netlist

# SCAN SHIFT

# The spare cells of the netlist are counted apart, and every other scan flop must be in a chain.
scan-shift:
	mkdir -p $(CHECKS_DIR)
	python3 scripts/netlist_spares.py --netlist $(SCAN_NETLIST) --chain-report $(SCAN_CHAIN_REPORT) $(SPARE_USED_ARGS)
	status=0; $(SIMULATE) --top scan_shift_tb tests/scan/scan_shift_tb.sv $(SCAN_NETLIST) \
	  +chain_report=$(SCAN_CHAIN_REPORT) > $(CHECKS_DIR)/scan_shift.log 2>&1 || status=$$?; \
	$(call simulation_result,$(CHECKS_DIR)/scan_shift.log,scan shift)

# FOUR-STATE RESET

# Each design runs three times: C16I running through the reset, and C16I held low or high through it
# and started 2 us after time 0, 1.7 us after the release.
RESET_CASES ?= running stopped_low stopped_high
RESET_CASE_ARGS_running :=
RESET_CASE_ARGS_stopped_low := +c16i_stop=low +c16i_start_ns=2000
RESET_CASE_ARGS_stopped_high := +c16i_stop=high +c16i_start_ns=2000

# $(1): design files, $(2): log stem. Every case runs, and the target fails if any of them failed.
define reset_runs
	failed=0; for case in $(RESET_CASES); do \
	  case $$case in \
	    running) case_args="$(RESET_CASE_ARGS_running)" ;; \
	    stopped_low) case_args="$(RESET_CASE_ARGS_stopped_low)" ;; \
	    stopped_high) case_args="$(RESET_CASE_ARGS_stopped_high)" ;; \
	    *) echo "unknown reset case $$case"; exit 1 ;; \
	  esac; \
	  log=$(CHECKS_DIR)/$(2)_$$case.log; \
	  status=0; $(SIMULATE) --top reset_tb tests/reset/reset_tb.sv $(1) $$case_args $(RESET_ARGS) \
	    > $$log 2>&1 || status=$$?; \
	  echo "== $(2) $$case"; \
	  ( $(call simulation_result,$$log,reset) ) || failed=1; \
	done; exit $$failed
endef

reset-sim: reset-sim-rtl reset-sim-netlist

reset-sim-rtl:
	mkdir -p $(CHECKS_DIR)
	$(call reset_runs,$(RESET_RTL),reset_rtl)

reset-sim-netlist:
	mkdir -p $(CHECKS_DIR)
	python3 scripts/netlist_spares.py --netlist $(RESET_NETLIST) $(SPARE_USED_ARGS)
	$(call reset_runs,$(RESET_NETLIST),reset_netlist)
