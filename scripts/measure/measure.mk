# TOOLS AND INPUTS
MEASURE_OPENROAD ?= openroad
MEASURE_STA ?= sta
MEASURE_PYTHON ?= $(or $(PYTHON_EXE),python3)
MEASURE_DIR ?= build/measure
MEASURE_SIGNOFF ?= build/signoff/brookite
MEASURE_DB ?= $(MEASURE_SIGNOFF)/layout/final.odb
MEASURE_NETLIST ?= $(MEASURE_SIGNOFF)/layout/final.v
MEASURE_PARASITICS ?= $(MEASURE_SIGNOFF)/parasitics
MEASURE_IR ?= $(MEASURE_SIGNOFF)/ir
MEASURE_GDS ?= build/flow/brookite.gds
MEASURE_TOP ?= brookite
MEASURE_DESIGN_JSON ?= design.json
MEASURE_CONSTRAINTS ?= constraints
MEASURE_MODES ?= func shift bist
MEASURE_CORNERS ?= slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
MEASURE_POWER_CORNER ?= typ_1p20V_25C
MEASURE_STREAM_INPUTS ?= sti[*] fpi mfi
MEASURE_STREAM_OUTPUTS ?= sto[*] fpo

# LIBERTY BY CORNER
# The pads' and SRAMs' files name their corners in their own way.
MEASURE_KIT ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
measure_io_corner = $(subst slow_1p08V_125C,slow_1p08V_3p0V_125C,$(subst typ_1p20V_25C,typ_1p2V_3p3V_25C,$(subst fast_1p32V_m40C,fast_1p32V_3p6V_m40C,$(1))))
measure_sram_corner = $(subst fast_1p32V_m40C,fast_1p32V_m55C,$(1))
measure_libs = $(MEASURE_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_$(1).lib \
	$(MEASURE_KIT)/sg13g2_io/lib/sg13g2_io_$(call measure_io_corner,$(1)).lib \
	$(MEASURE_KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_$(call measure_sram_corner,$(1)).lib \
	$(MEASURE_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_$(call measure_sram_corner,$(1)).lib

# Runs one step, keeps its log and shows its result lines. A run that prints none shows its log's end.
# $(1) name, $(2) log, $(3) command
define measure_run
	$(3) > $(2) 2>&1 || status=1; grep -h '^$(1):' $(2) || { tail -5 $(2); status=1; };
endef

.PHONY: measure measure-c16i-insertion measure-tm2-spacing measure-gating-share measure-power-ratios \
	measure-clock-slew measure-ir-map measure-ode-enable-paths

measure: measure-c16i-insertion measure-tm2-spacing measure-gating-share measure-power-ratios measure-clock-slew \
	measure-ir-map measure-ode-enable-paths

# C16I INSERTION AND SKEW
measure-c16i-insertion:
	@mkdir -p $(MEASURE_DIR); status=0; \
	$(foreach corner,$(MEASURE_CORNERS),$(call measure_run,c16i_insertion,$(MEASURE_DIR)/c16i_insertion.$(corner).log,\
		MEASURE_CORNER=$(corner) MEASURE_DB=$(MEASURE_DB) MEASURE_SPEF=$(MEASURE_PARASITICS)/$(corner).spef \
		MEASURE_SDC=$(MEASURE_CONSTRAINTS)/func.sdc MEASURE_LIBS="$(call measure_libs,$(corner))" \
		MEASURE_INPUT_PORTS="$(MEASURE_STREAM_INPUTS)" MEASURE_OUTPUT_PORTS="$(MEASURE_STREAM_OUTPUTS)" \
		SIGNOFF_MODE=func SIGNOFF_CORNER=$(corner) \
		$(MEASURE_OPENROAD) -exit -no_init -no_splash scripts/measure/c16i_insertion.tcl)) \
	exit $$status

# OUTPUT ENABLE PATHS
# Held to the functional constraints at the slow corner, where the clock-to-out limit binds.
measure-ode-enable-paths:
	@mkdir -p $(MEASURE_DIR); status=0; \
	$(call measure_run,ode_enable_paths,$(MEASURE_DIR)/ode_enable_paths.log,\
		MEASURE_CORNER=slow_1p08V_125C MEASURE_DB=$(MEASURE_DB) \
		MEASURE_SPEF=$(MEASURE_PARASITICS)/slow_1p08V_125C.spef MEASURE_SDC=$(MEASURE_CONSTRAINTS)/func.sdc \
		MEASURE_LIBS="$(call measure_libs,slow_1p08V_125C)" SIGNOFF_MODE=func SIGNOFF_CORNER=slow_1p08V_125C \
		$(MEASURE_OPENROAD) -exit -no_init -no_splash scripts/measure/ode_enable_paths.tcl) \
	exit $$status

# TOPMETAL2 WIDE-LINE SPACING
measure-tm2-spacing:
	@mkdir -p $(MEASURE_DIR); status=0; \
	$(call measure_run,tm2_spacing,$(MEASURE_DIR)/tm2_spacing.log,\
		$(MEASURE_PYTHON) scripts/measure/tm2_spacing.py $(MEASURE_GDS) --top $(MEASURE_TOP)) \
	exit $$status

# CLOCK GATING SHARE
measure-gating-share:
	@mkdir -p $(MEASURE_DIR); status=0; \
	$(call measure_run,gating_share,$(MEASURE_DIR)/gating_share.log,\
		MEASURE_NETLIST=$(MEASURE_NETLIST) MEASURE_TOP=$(MEASURE_TOP) \
		MEASURE_LIBS="$(call measure_libs,slow_1p08V_125C)" \
		$(MEASURE_STA) -no_init -no_splash -exit scripts/measure/gating_share.tcl) \
	exit $$status

# POWER RATIOS AND IDLE MEMORY ACCESS
measure-power-ratios:
	@mkdir -p $(MEASURE_DIR)/power; status=0; \
	$(call measure_run,power_ratios,$(MEASURE_DIR)/power_ratios.log,\
		$(MEASURE_PYTHON) scripts/measure/power_ratios.py --design-json $(MEASURE_DESIGN_JSON) \
		--netlist $(MEASURE_NETLIST) --top $(MEASURE_TOP) --libs $(call measure_libs,$(MEASURE_POWER_CORNER)) \
		--spef $(MEASURE_PARASITICS)/$(MEASURE_POWER_CORNER).spef --sdc $(MEASURE_CONSTRAINTS)/func.sdc \
		--out $(MEASURE_DIR)/power --make $(MAKE) --power-mk tools/power.mk --timer $(MEASURE_STA)) \
	exit $$status

# CLOCK-PATH SLEW
measure-clock-slew:
	@mkdir -p $(MEASURE_DIR); status=0; \
	$(foreach mode,$(MEASURE_MODES),$(foreach corner,$(MEASURE_CORNERS),\
		$(call measure_run,clock_slew,$(MEASURE_DIR)/clock_slew.$(mode).$(corner).log,\
		MEASURE_CONSTRAINTS=$(MEASURE_CONSTRAINTS) MEASURE_MODE=$(mode) MEASURE_CORNER=$(corner) \
		MEASURE_DB=$(MEASURE_DB) MEASURE_SPEF=$(MEASURE_PARASITICS)/$(corner).spef \
		MEASURE_SDC=$(MEASURE_CONSTRAINTS)/$(mode).sdc MEASURE_LIBS="$(call measure_libs,$(corner))" \
		SIGNOFF_MODE=$(mode) SIGNOFF_CORNER=$(corner) \
		$(MEASURE_OPENROAD) -exit -no_init -no_splash scripts/measure/clock_slew.tcl))) \
	exit $$status

# IR DROP MAPS
measure-ir-map:
	@mkdir -p $(MEASURE_DIR); status=0; \
	$(call measure_run,ir_map,$(MEASURE_DIR)/ir_map.log,\
		$(MEASURE_PYTHON) scripts/measure/ir_map.py --ir $(MEASURE_IR) --out $(MEASURE_DIR)/ir_map) \
	exit $$status
