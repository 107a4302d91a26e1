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
MEASURE_POWER_DIR ?= $(MEASURE_DIR)/power
MEASURE_POWER_TESTS ?= workload quarter_spread quarter_grouped idle
MEASURE_POWER_CORNERS ?= slow_1p08V_125C typ_1p20V_25C
MEASURE_POWER_LIMIT_CORNER ?= slow_1p08V_125C
MEASURE_POWER_THREADS ?= 2
MEASURE_POWER_BEFORE ?=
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

.PHONY: cell-budget measure measure-feed-points measure-current-density measure-shift-false-paths measure-c16i-insertion measure-tm2-spacing measure-gating-share power-reports power-split stage-power measure-power-ratios \
	measure-clock-slew measure-ir-map measure-ode-enable-paths

measure: measure-feed-points measure-current-density measure-shift-false-paths measure-c16i-insertion measure-tm2-spacing measure-gating-share measure-power-ratios measure-clock-slew \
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

# SUPPLY CURRENT DENSITY
# Sign-off's segment currents against the technology LEF's DC limits, at 1.25 times full load.
measure-current-density:
	@mkdir -p $(MEASURE_DIR); status=0; \
	$(call measure_run,current_density,$(MEASURE_DIR)/current_density.log,\
		$(MEASURE_OPENROAD) -python -exit scripts/measure/current_density.py --ir $(MEASURE_IR) \
		--def $(MEASURE_DEF) --lef $(MEASURE_LEFS)) \
	exit $$status

# SHIFT FALSE PATHS
# The hold false paths of the shift constraints, proved by the case analysis of shift mode.
# A spare flop with a live clock must be left out of them.
measure-shift-false-paths:
	@mkdir -p $(MEASURE_DIR); status=0; \
	$(call measure_run,shift_false_paths,$(MEASURE_DIR)/shift_false_paths.log,\
		MEASURE_DB=$(MEASURE_DB) MEASURE_SDC=$(MEASURE_CONSTRAINTS)/shift.sdc \
		MEASURE_LIBS="$(call measure_libs,slow_1p08V_125C)" \
		$(MEASURE_OPENROAD) -exit -no_init -no_splash scripts/measure/shift_false_paths.tcl) \
	exit $$status

# CORE SUPPLY FEEDS
# The final layout's straps from the core supply pads to the ring, against the sign-off sources.
MEASURE_DEF ?= $(MEASURE_SIGNOFF)/layout/final.def
MEASURE_CONFIG ?= signoff/brookite.toml
MEASURE_LEFS ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
	$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_io.lef \
	$(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef \
	$(MEASURE_KIT)/sg13g2_sram/lef/RM_IHPSG13_2P_1024x32_c2_bm_bist.lef \
	$(MEASURE_KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef
measure-feed-points:
	@mkdir -p $(MEASURE_DIR); status=0; \
	$(call measure_run,feed_points,$(MEASURE_DIR)/feed_points.log,\
		$(MEASURE_OPENROAD) -python -exit scripts/measure/feed_points.py --def $(MEASURE_DEF) \
		--config $(MEASURE_CONFIG) --lef $(MEASURE_LEFS)) \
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

# POWER REPORTS
# One activity run per testbench run, on the layout netlist. Only the timer runs per corner.
power-reports:
	@mkdir -p $(MEASURE_POWER_DIR)/activity $(MEASURE_POWER_CORNERS:%=$(MEASURE_POWER_DIR)/%); status=0; \
	$(foreach test,$(MEASURE_POWER_TESTS),$(call measure_run,power_activity,$(MEASURE_POWER_DIR)/activity/$(test).log,\
		$(MEASURE_PYTHON) scripts/measure/power_activity.py --test $(test) --netlist $(MEASURE_NETLIST) \
		--design-json $(MEASURE_DESIGN_JSON) --out $(MEASURE_POWER_DIR)/activity \
		--threads $(MEASURE_POWER_THREADS) --make $(MAKE) --power-mk tools/power.mk)) \
	$(foreach corner,$(MEASURE_POWER_CORNERS),$(foreach test,$(MEASURE_POWER_TESTS),\
		$(call measure_run,power_report,$(MEASURE_POWER_DIR)/$(corner)/$(test).log,\
		MEASURE_TEST=$(test) MEASURE_CORNER=$(corner) MEASURE_NETLIST=$(MEASURE_NETLIST) MEASURE_TOP=$(MEASURE_TOP) \
		MEASURE_SPEF=$(MEASURE_PARASITICS)/$(corner).spef MEASURE_SDC=$(MEASURE_CONSTRAINTS)/func.sdc \
		MEASURE_LIBS="$(call measure_libs,$(corner))" MEASURE_ACTIVITY=$(MEASURE_POWER_DIR)/activity/$(test).saif \
		MEASURE_WINDOW=$(MEASURE_POWER_DIR)/activity/$(test).window \
		MEASURE_REPORT=$(MEASURE_POWER_DIR)/$(corner)/$(test).rpt \
		$(MEASURE_STA) -threads $(MEASURE_POWER_THREADS) -no_init -no_splash -exit scripts/measure/power_report.tcl))) \
	exit $$status

# POWER RATIOS AND IDLE MEMORY ACCESS
# The limits are held at MEASURE_POWER_LIMIT_CORNER and the other corners are listed beside it.
# Reports already made are checked again, without new runs, by make measure-power-ratios -o power-reports.
measure-power-ratios: power-reports
	@mkdir -p $(MEASURE_POWER_DIR); status=0; \
	$(call measure_run,power_ratios,$(MEASURE_POWER_DIR)/power_ratios.log,\
		$(MEASURE_PYTHON) scripts/measure/power_ratios.py --reports $(MEASURE_POWER_DIR) \
		--corners $(MEASURE_POWER_CORNERS) --limit-corner $(MEASURE_POWER_LIMIT_CORNER) \
		--netlist $(MEASURE_NETLIST) --parasitics $(MEASURE_PARASITICS) \
		$(if $(MEASURE_POWER_BEFORE),--before $(MEASURE_POWER_BEFORE))) \
	exit $$status

# CELL BUDGET
# The router lists every stage's instances. The hold chains are then timed on the final layout in
# every mode at the slow and fast corners, and the script adds up both splits.
BUDGET_RESULTS ?= $(RESULTS)
BUDGET_STAGES ?= 1_synth 2_floorplan 3_place 4_cts 5_1_grt 5_route_before_eco 5_route 6_final
BUDGET_CORNERS ?= slow_1p08V_125C fast_1p32V_m40C
BUDGET_DIR ?= $(MEASURE_DIR)/budget
BUDGET_HOLD = $(foreach mode,$(MEASURE_MODES),$(foreach corner,$(BUDGET_CORNERS),$(BUDGET_DIR)/hold.$(mode).$(corner).tsv))
cell-budget:
	@mkdir -p $(BUDGET_DIR); status=0; \
	$(foreach stage,$(BUDGET_STAGES),$(call measure_run,cell_budget,$(BUDGET_DIR)/$(stage).log,\
		BUDGET_DB=$(BUDGET_RESULTS)/$(stage).odb BUDGET_REPORT=$(BUDGET_DIR)/$(stage).cells \
		$(MEASURE_ROUTER) -no_splash -exit scripts/measure/cell_budget.tcl)) \
	$(foreach mode,$(MEASURE_MODES),$(foreach corner,$(BUDGET_CORNERS),\
		$(call measure_run,hold_paths,$(BUDGET_DIR)/hold.$(mode).$(corner).log,\
		MEASURE_MODE=$(mode) MEASURE_CORNER=$(corner) MEASURE_HOLD_PATTERN='hold*' MEASURE_DB=$(MEASURE_DB) \
		MEASURE_SDC=$(MEASURE_CONSTRAINTS)/$(mode).sdc MEASURE_SPEF=$(MEASURE_PARASITICS)/$(corner).spef \
		MEASURE_LIBS="$(call measure_libs,$(corner))" MEASURE_REPORT=$(BUDGET_DIR)/hold.$(mode).$(corner).tsv \
		$(MEASURE_OPENROAD) -exit -no_init -no_splash scripts/measure/hold_paths.tcl))) \
	[ $$status = 0 ] || exit 1; \
	$(call measure_run,cell_budget,$(BUDGET_DIR)/budget.log,\
		$(MEASURE_PYTHON) scripts/measure/cell_budget.py --listings $(BUDGET_STAGES:%=$(BUDGET_DIR)/%.cells) \
		--hold $(BUDGET_HOLD) --output $(BUDGET_DIR)/cell_budget.rst) \
	exit $$status

# POWER SPLIT BY UNIT
# Standard-cell power of each run by unit, on the activity that power-reports recorded. Run
# power-reports first; the split reads its activity and adds up to the timer's own totals.
MEASURE_SPLIT_CORNERS ?= $(MEASURE_POWER_LIMIT_CORNER)
power-split:
	@status=0; \
	$(foreach corner,$(MEASURE_SPLIT_CORNERS),mkdir -p $(MEASURE_POWER_DIR)/split/$(corner); \
		$(foreach test,$(MEASURE_POWER_TESTS),\
		$(call measure_run,power_split,$(MEASURE_POWER_DIR)/split/$(corner)/$(test).log,\
		MEASURE_TEST=$(test) MEASURE_CORNER=$(corner) MEASURE_NETLIST=$(MEASURE_NETLIST) MEASURE_TOP=$(MEASURE_TOP) \
		MEASURE_SPEF=$(MEASURE_PARASITICS)/$(corner).spef MEASURE_SDC=$(MEASURE_CONSTRAINTS)/func.sdc \
		MEASURE_LIBS="$(call measure_libs,$(corner))" MEASURE_ACTIVITY=$(MEASURE_POWER_DIR)/activity/$(test).saif \
		MEASURE_WINDOW=$(MEASURE_POWER_DIR)/activity/$(test).window \
		MEASURE_REPORT=$(MEASURE_POWER_DIR)/split/$(corner)/$(test).cells \
		$(MEASURE_STA) -threads $(MEASURE_POWER_THREADS) -no_init -no_splash -exit scripts/measure/power_split.tcl)) \
		$(call measure_run,power_split,$(MEASURE_POWER_DIR)/split/$(corner)/split.log,\
		$(MEASURE_PYTHON) scripts/measure/power_split.py --cells $(MEASURE_POWER_DIR)/split/$(corner) \
		--tests $(MEASURE_POWER_TESTS) --netlist $(MEASURE_NETLIST) --parasitics $(MEASURE_PARASITICS)/$(corner).spef)) \
	exit $$status

# POWER AT AN EARLIER STAGE
# A change is judged at the clock-tree stage before it is routed: the stage's netlist with
# placement-estimate parasitics gets its own activity runs, reports, split and ratios.
STAGE_DB ?= build/flow/results/ihp-sg13g2/brookite/base/4_cts.odb
STAGE_DIR ?= build/stage/cts
# The flow's databases are read by the flow's own router session.
MEASURE_ROUTER ?= $(ROUTER)
stage-power:
	@mkdir -p $(STAGE_DIR)/layout $(STAGE_DIR)/parasitics; status=0; \
	$(call measure_run,stage_views,$(STAGE_DIR)/stage_views.log,\
		STAGE_STEP=export STAGE_DB=$(STAGE_DB) STAGE_NETLIST=$(STAGE_DIR)/layout/final.v STAGE_DEF=$(STAGE_DIR)/layout/final.def \
		$(MEASURE_ROUTER) -no_splash -exit scripts/measure/stage_views.tcl) \
	$(call measure_run,stage_views,$(STAGE_DIR)/stage_estimate.log,\
		STAGE_STEP=estimate STAGE_DEF=$(STAGE_DIR)/layout/final.def STAGE_LEFS="$(MEASURE_LEFS)" \
		STAGE_LIBS="$(call measure_libs,$(MEASURE_POWER_LIMIT_CORNER))" STAGE_SPEF=$(STAGE_DIR)/parasitics/estimate.spef \
		$(MEASURE_OPENROAD) -no_init -no_splash -exit scripts/measure/stage_views.tcl) \
	[ $$status = 0 ] || exit 1; \
	$(foreach corner,$(MEASURE_POWER_CORNERS),cp $(STAGE_DIR)/parasitics/estimate.spef $(STAGE_DIR)/parasitics/$(corner).spef;) \
	$(MAKE) --no-print-directory -k measure-power-ratios power-split MEASURE_NETLIST=$(STAGE_DIR)/layout/final.v \
		MEASURE_PARASITICS=$(STAGE_DIR)/parasitics MEASURE_POWER_DIR=$(STAGE_DIR)/power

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

# IR DROP MAP
# Sign-off's drop is scaled to 1.25 times full load by the full-load power report at sign-off's power corner.
MEASURE_IR_CONFIG ?= signoff/brookite.toml
MEASURE_IR_CORNER ?= typ_1p20V_25C
MEASURE_IR_FULL_LOAD ?= $(MEASURE_POWER_DIR)/$(MEASURE_IR_CORNER)/workload.rpt
MEASURE_IR_MAP ?= $(MEASURE_DIR)/ir_map.png
MEASURE_PAD_LEFS ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_io.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef
IR_MAP_PICTURE ?= doc/ir_map.png

measure-ir-map:
	@mkdir -p $(MEASURE_DIR); status=0; \
	$(call measure_run,ir_map,$(MEASURE_DIR)/ir_map.log,\
		$(MEASURE_PYTHON) scripts/measure/ir_map.py --ir $(MEASURE_IR) --config $(MEASURE_IR_CONFIG) \
		--lef $(MEASURE_PAD_LEFS) --full-load $(MEASURE_IR_FULL_LOAD) --out $(MEASURE_IR_MAP)) \
	exit $$status

.PHONY: ir-map
ir-map:
	@$(MAKE) --no-print-directory power-reports MEASURE_POWER_TESTS=workload MEASURE_POWER_CORNERS=$(MEASURE_IR_CORNER)
	@$(MAKE) --no-print-directory measure-ir-map MEASURE_IR_MAP=$(IR_MAP_PICTURE)
