POWER_SIMULATOR ?= poppy
POWER_THREADS ?= 4
POWER_INITREG ?= random:1
POWER_TICKS_PER_NS ?= 1000
POWER_KIT ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
POWER_KIT_MODELS ?= \
	$(POWER_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(POWER_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(POWER_KIT)/sg13g2_io/verilog/sg13g2_io.v \
	$(POWER_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_1024x32_c2_bm_bist.v \
	$(POWER_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(POWER_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
	$(POWER_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	tests/cases/bondpad_70x70.v

power_from_ticks = $(shell echo $$(( $(POWER_FROM_NS) * $(POWER_TICKS_PER_NS) )))
power_to_ticks = $(shell echo $$(( $(POWER_TO_NS) * $(POWER_TICKS_PER_NS) )))

.PHONY: power-window power-activity

# RTL run of one test, for the window that its FIGURE lines give. The RTL instantiates kit cells in its wrappers.
power-window:
	@mkdir -p $(dir $(POWER_LOG))
	$(POWER_SIMULATOR) sim $(POWER_FLAGS) $(POWER_RTL) $(POWER_KIT_MODELS) $(POWER_BENCH) --top $(POWER_BENCH_TOP) \
		--timescale 1ns/1ps -nospecify --threads $(POWER_THREADS) $(POWER_PLUSARGS) > $(POWER_LOG) 2>&1

# Netlist run of the same test with the kit's cell models. It records activity from the window's start
# and is stopped at its end, so a failing exit is taken when the status file shows that stop. The bench
# prints its window figures only after the window, so they come from the RTL run alone. The status gives
# the time of the last step before the stop, and the power script checks it against the window's end.
power-activity:
	@mkdir -p $(dir $(POWER_LOG))
	rm -f $(POWER_ACTIVITY) $(POWER_STATUS)
	$(POWER_SIMULATOR) sim $(POWER_FLAGS) $(POWER_NETLIST) $(POWER_KIT_MODELS) $(POWER_BENCH) \
		--top $(POWER_BENCH_TOP) --timescale 1ns/1ps -nospecify -initreg $(POWER_INITREG) \
		--threads $(POWER_THREADS) $(POWER_PLUSARGS) \
		--activity $(POWER_ACTIVITY) --activity-scope $(POWER_SCOPE) --activity-from $(power_from_ticks) \
		-timeout $(power_to_ticks) --status $(POWER_STATUS) --status-ended > $(POWER_LOG) 2>&1 \
		|| grep -q '^timeout ' $(POWER_STATUS)
