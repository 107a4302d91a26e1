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

reset-sim: reset-sim-rtl reset-sim-netlist

reset-sim-rtl:
	mkdir -p $(CHECKS_DIR)
	status=0; $(SIMULATE) --top reset_tb tests/reset/reset_tb.sv $(RESET_RTL) $(RESET_ARGS) \
	  > $(CHECKS_DIR)/reset_rtl.log 2>&1 || status=$$?; \
	$(call simulation_result,$(CHECKS_DIR)/reset_rtl.log,reset)

reset-sim-netlist:
	mkdir -p $(CHECKS_DIR)
	python3 scripts/netlist_spares.py --netlist $(RESET_NETLIST) $(SPARE_USED_ARGS)
	status=0; $(SIMULATE) --top reset_tb tests/reset/reset_tb.sv $(RESET_NETLIST) $(RESET_ARGS) \
	  > $(CHECKS_DIR)/reset_netlist.log 2>&1 || status=$$?; \
	$(call simulation_result,$(CHECKS_DIR)/reset_netlist.log,reset)
