BIST_SIMULATOR ?= poppy
BIST_THREADS ?= 2
BIST_DIR ?= build/bist
BIST_PERIOD_NS ?= 10
BIST_CORNERS ?= slow fast

FLOW_WORK ?= build/flow
FLOW_RESULTS ?= $(FLOW_WORK)/results/ihp-sg13g2/brookite/base
BIST_NETLIST ?= $(FLOW_RESULTS)/6_final.v
BIST_LAYOUT_DB ?= $(FLOW_RESULTS)/6_final.odb
BIST_SDC ?= constraints/bist.sdc

# Connection macro 2 is BIST_RESULT bit 6.
BIST_STUCK_MACRO ?= 6
BIST_STUCK_ADDRESS ?= 517
BIST_STUCK_BIT ?= 9
BIST_STUCK_VALUE ?= 0

# ID register value that the run expects: 29968 (0x7510) for release 1.2, 29969 (0x7511) for the
# revision
BIST_ID ?= 29968

BIST_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
BIST_SRAM_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
BIST_SLOW_LIBS = $(BIST_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(BIST_PLATFORM)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(BIST_SRAM_LIBS)/RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib \
  $(BIST_SRAM_LIBS)/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib
BIST_FAST_LIBS = $(BIST_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(BIST_PLATFORM)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $(BIST_SRAM_LIBS)/RM_IHPSG13_2P_1024x32_c2_bm_bist_fast_1p32V_m55C.lib \
  $(BIST_SRAM_LIBS)/RM_IHPSG13_1P_1024x64_c2_bm_bist_fast_1p32V_m55C.lib

BIST_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
BIST_MODELS = \
  $(BIST_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(BIST_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(BIST_KIT)/sg13g2_io/verilog/sg13g2_io.v \
  $(BIST_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_1024x32_c2_bm_bist.v \
  $(BIST_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(BIST_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
  $(BIST_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  tests/cases/bondpad_70x70.v

# The slow corner runs on the late delays of its SDF and the fast corner on the early ones.
bist_delay_slow := max
bist_delay_fast := min

# Timed runs: the models keep their specify blocks, and a violated timing check makes its flop
# unknown (-tchk_xgen) besides being listed. Poppy leaves 146 entries of the SDF unapplied on the
# layout of 5f50153: the bond pads and antenna diodes, which the Verilog netlist leaves out, and
# the tristate pads' enable arcs, which the kit's pad model lacks, so pad enables switch without
# delay. The stuck bit is held with a force on one bit of a memory word, which Poppy takes with a
# warning (row 359).
BIST_SIMULATE = $(BIST_SIMULATOR) sim --top bist_gate_tb --timescale 1ns/1ps \
  --threads $(BIST_THREADS) --build-threads $(BIST_THREADS) --cache $(BIST_DIR)/cache \
  $(addprefix -v ,$(BIST_MODELS)) -tchk_xgen $(BIST_NETLIST) tests/bist_gate/bist_gate_tb.sv \
  +period_ns=$(BIST_PERIOD_NS) -G IdValue=$(BIST_ID)

BIST_STUCK_PARAMETERS = -G StuckMacro=$(BIST_STUCK_MACRO) -G StuckAddress=$(BIST_STUCK_ADDRESS) \
  -G StuckBit=$(BIST_STUCK_BIT) -G StuckValue=$(BIST_STUCK_VALUE)

.PHONY: bist-gate bist-sdf

# SDF

# The router extracts the final layout with the kit's rules and writes one SDF per corner, in which
# the SRAM BIST clocks then get their port's clock-to-output arcs (scripts/bist_sdf_ports.py).
bist-sdf:
	mkdir -p $(BIST_DIR)/sdf
	rm -f $(BIST_DIR)/sdf/slow.sdf $(BIST_DIR)/sdf/fast.sdf $(BIST_DIR)/sdf/slow_timer.sdf $(BIST_DIR)/sdf/fast_timer.sdf
	LAYOUT_DB=$(BIST_LAYOUT_DB) LAYOUT_SDC=$(BIST_SDC) SLOW_LIBS="$(BIST_SLOW_LIBS)" FAST_LIBS="$(BIST_FAST_LIBS)" \
	  RCX_RULES=$(BIST_PLATFORM)/rcx_patterns.rules LAYOUT_SPEF=$(BIST_DIR)/sdf/final.spef \
	  SDF_SLOW=$(BIST_DIR)/sdf/slow_timer.sdf SDF_FAST=$(BIST_DIR)/sdf/fast_timer.sdf \
	  $(ROUTER) -threads $(BIST_THREADS) -exit -no_splash flow/write_sdf.tcl > $(BIST_DIR)/sdf/write_sdf.log 2>&1 \
	  || { tail -n 20 $(BIST_DIR)/sdf/write_sdf.log; exit 1; }
	if grep -E '^(\[ERROR|Error)' $(BIST_DIR)/sdf/write_sdf.log; then exit 1; fi
	for corner in slow fast; do \
	  python3 scripts/bist_sdf_ports.py --input $(BIST_DIR)/sdf/$${corner}_timer.sdf --output $(BIST_DIR)/sdf/$$corner.sdf || exit 1; \
	done
	test -s $(BIST_DIR)/sdf/slow.sdf && test -s $(BIST_DIR)/sdf/fast.sdf

# BIST RUNS

# $(1): log. A run passes with a zero exit, its PASS line, every SDF cell found with no parse
# error, and no timing check violated.
define bist_verdict
	grep -E '^(bist gate|\[sdf\]|\[tchk\])' $(1) || true; \
	if [ $$status -ne 0 ] || ! grep -q '^bist gate: PASS' $(1) \
	  || ! grep -q '^\[sdf\] .* (0 not found, 0 CELLTYPE mismatch).* parse errors 0;' $(1) \
	  || ! grep -q '^\[tchk\] .*: 0 violation(s)' $(1); then \
	  grep -iE '(^|: )(error|fatal)' $(1) | grep -v '^bist gate' | head -n 5 || true; \
	  echo "FAIL $(1)"; failed=1; \
	fi
endef

bist-gate: bist-sdf
	test -n "$(strip $(BIST_CORNERS))" || { echo "no corner to run"; exit 1; }
	failed=0; for corner in $(BIST_CORNERS); do \
	  case $$corner in slow) delays=$(bist_delay_slow);; fast) delays=$(bist_delay_fast);; \
	    *) echo "no corner $$corner"; exit 1;; esac; \
	  sdf="-sdf $$delays:bist_gate_tb.dut=$(BIST_DIR)/sdf/$$corner.sdf"; \
	  echo "== $$corner corner, good macros"; status=0; \
	  $(BIST_SIMULATE) $$sdf -tchk_report $(BIST_DIR)/$${corner}_good.tchk \
	    > $(BIST_DIR)/$${corner}_good.log 2>&1 || status=$$?; \
	  $(call bist_verdict,$(BIST_DIR)/$${corner}_good.log); \
	  echo "== $$corner corner, stuck bit in macro $(BIST_STUCK_MACRO)"; status=0; \
	  $(BIST_SIMULATE) $(BIST_STUCK_PARAMETERS) $$sdf -tchk_report $(BIST_DIR)/$${corner}_stuck.tchk \
	    > $(BIST_DIR)/$${corner}_stuck.log 2>&1 || status=$$?; \
	  $(call bist_verdict,$(BIST_DIR)/$${corner}_stuck.log); \
	done; exit $$failed
