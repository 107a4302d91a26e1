# THIRD METAL-ONLY REVISION

# Release 1.5 is a revision of the release 1.4 layout. Its RTL, testbench and model changes are
# patches on the release 1.4 sources, and the new logic is a patch plan that is proved against the
# revised synthesis before it is applied to the release 1.4 database.
ECO3_NAME := brookite_eco3
ECO3_DIR ?= build/eco3
ECO3_SOURCES := $(ECO3_DIR)/src
ECO3_SYNTH_DIR := $(ECO3_DIR)/synth
ECO3_PLAN_DIR := $(ECO3_DIR)/plan
ECO3_LAYOUT_DIR := $(ECO3_DIR)/layout
ECO3_PATCHES := $(sort $(wildcard eco3/*.patch))
ECO3_VARIANT := eco3
ECO3_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/brookite/$(ECO3_VARIANT)
ECO3_LOGS := $(FLOW_WORK)/logs/ihp-sg13g2/brookite/$(ECO3_VARIANT)
ECO3_GDS := $(FLOW_WORK)/$(ECO3_NAME).gds
ECO3_DEF := $(FLOW_WORK)/$(ECO3_NAME)_final.def
ECO3_FINISH_DIR := $(FLOW_WORK)/finish_$(ECO3_VARIANT)
ECO3_SIGNOFF := build/signoff/$(ECO3_NAME)
ECO3_SPARES_USED := $(ECO3_LAYOUT_DIR)/spares_used.txt
ECO3_NETS := $(ECO3_LAYOUT_DIR)/eco_nets.txt

.PHONY: eco3-sources eco3-synth eco3-plan eco3-layout eco3-final eco3-masks eco3-rerouted signoff-eco3 \
  own-checks-eco3 check-spares-eco3 eco3-test eco3-model-test eco3-tolerance eco3-register-timing eco3-sram-pins \
  eco3-request-reset measure-eco3-request-timing measure-eco3-net-slack

# SOURCES AND SYNTHESIS

$(STAMPS)/eco3_sources.inputs: $(STAMPS)/eco2_sources.done FORCE
	@$(call hash_files,$@,$(STAMPS)/eco2_sources.outputs $(ECO3_PATCHES))

$(STAMPS)/eco3_sources.done: $(STAMPS)/eco3_sources.inputs
	rm -rf $(ECO3_SOURCES)
	mkdir -p $(ECO3_SOURCES)
	cp -r $(ECO2_SOURCES)/. $(ECO3_SOURCES)/
	for patch in $(ECO3_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -p1 --batch --forward --no-backup-if-mismatch -d $(ECO3_SOURCES) < $$patch || exit 1; \
	done
	! find $(ECO3_SOURCES) -name '*.rej' | grep .
	$(call hash_files,$(STAMPS)/eco3_sources.outputs,$$(find $(ECO3_SOURCES) -type f | sort))
	touch $@

eco3-sources: $(STAMPS)/eco3_sources.done

$(STAMPS)/eco3_synth.inputs: $(STAMPS)/eco3_sources.done FORCE
	@$(call hash_files,$@,$(STAMPS)/eco3_sources.outputs $(SYNTHESIS_SCRIPT) $(FLOW_SDC) tools/flow.mk)

$(STAMPS)/eco3_synth.done: $(STAMPS)/eco3_synth.inputs
	$(MAKE) --no-print-directory eco-synthesize SYNTH_DIR=$(ECO3_SYNTH_DIR) ECO_SOURCES=$(ECO3_SOURCES)
	$(call hash_files,$(STAMPS)/eco3_synth.outputs,$(ECO3_SYNTH_DIR)/brookite.v)
	touch $@

eco3-synth: $(STAMPS)/eco3_synth.done

# PATCH PLAN

# The plan names its nets on the release 1.4 layout. Every changed compare point of the revised
# synthesis must be proved on the patched netlist, and every other point that the patch reaches
# must still equal the release 1.4 layout.
ECO3_PLAN_INPUTS := eco3/plan.json flow/eco/plan_patch.py flow/eco/derive_patch.py $(ECO_CELL_LIBRARY) \
  $(ECO_BOX_LIBRARIES)

$(STAMPS)/eco3_plan.inputs: $(STAMPS)/eco3_synth.done $(STAMPS)/eco2_synth.done $(STAMPS)/eco2_final.done FORCE
	@$(call hash_files,$@,$(STAMPS)/eco3_synth.outputs $(STAMPS)/eco2_synth.outputs $(ECO2_RESULTS)/6_final.v \
	  $(ECO2_DEF) $(ECO3_PLAN_INPUTS))

$(STAMPS)/eco3_plan.done: $(STAMPS)/eco3_plan.inputs
	rm -rf $(ECO3_PLAN_DIR)
	mkdir -p $(ECO3_PLAN_DIR)
	python3 flow/eco/plan_patch.py --release $(ECO2_SYNTH_DIR)/brookite.v --revised $(ECO3_SYNTH_DIR)/brookite.v \
	  --layout $(ECO2_RESULTS)/6_final.v --places $(ECO2_DEF) --plan eco3/plan.json \
	  --prior-patch $(ECO2_PLAN_DIR)/patch.json --prior-spares $(ECO2_SPARES_USED) \
	  --liberty $(ECO_CELL_LIBRARY) $(addprefix --box-liberty ,$(ECO_BOX_LIBRARIES)) --work $(ECO3_PLAN_DIR) \
	  2>&1 | tee $(ECO3_PLAN_DIR)/plan.log
	$(call hash_files,$(STAMPS)/eco3_plan.outputs,$(ECO3_PLAN_DIR)/patch.json)
	touch $@

eco3-plan: $(STAMPS)/eco3_plan.done

# APPLY AND ROUTE

ECO3_LAYOUT_INPUTS = $(ECO3_PLAN_DIR)/patch.json $(ECO2_RESULTS)/6_final.odb $(ECO2_RESULTS)/6_final.sdc $(SPARE_REPORT) \
  flow/eco/apply_patch.tcl flow/routing_layers.tcl flow/config.mk tools/eco.mk tools/flow.mk

$(STAMPS)/eco3_layout.inputs: $(STAMPS)/eco2_final.done $(STAMPS)/eco3_plan.done FORCE
	@$(call hash_files,$@,$(ECO3_LAYOUT_INPUTS))

$(STAMPS)/eco3_layout.done: $(STAMPS)/eco3_layout.inputs
	rm -f $(ECO3_RESULTS)/6_0_eco.spef $(ECO3_RESULTS)/6_1_fill.* $(ECO3_SPARES_USED) $(ECO3_NETS)
	mkdir -p $(ECO3_LAYOUT_DIR)
	ECO_START_DB=$(CURDIR)/$(ECO2_RESULTS)/6_final.odb ECO_START_SDC=$(CURDIR)/$(ECO2_RESULTS)/6_final.sdc \
	  ECO_PATCH=$(abspath $(ECO3_PLAN_DIR)/patch.json) SPARE_REPORT=$(CURDIR)/$(SPARE_REPORT) \
	  ECO_SPARES_REPORT=$(CURDIR)/$(ECO3_SPARES_USED) ECO_NETS_REPORT=$(CURDIR)/$(ECO3_NETS) \
	  ECO_DETAILED_ROUTE_ARGS="$(ECO_DETAILED_ROUTE_ARGS)" \
	  $(ORFS) FLOW_VARIANT=$(ECO3_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/eco/apply_patch.tcl \
	  RUN_LOG_NAME_STEM=6_0_eco
	grep -h '^apply_patch:' $(ECO3_LOGS)/6_0_eco.log | grep -v ' nets touched:'
	grep -q '^apply_patch: PASS' $(ECO3_LOGS)/6_0_eco.log
	$(call hash_files,$(STAMPS)/eco3_layout.outputs,$(ECO3_RESULTS)/6_1_fill.odb $(ECO3_RESULTS)/6_1_fill.sdc)
	touch $@

eco3-layout: $(STAMPS)/eco3_layout.done

# REPORT, GDS, SEAL, FILL AND DEF

# The fill step keeps Activ and GatPoly fill clear of every instance, the vias of new wires too, so
# the revision takes that base-layer fill from release 1.4's GDS (release 1.3's fill) and
# regenerates only the metal fill.

$(STAMPS)/eco3_final.inputs: $(STAMPS)/eco3_layout.done $(STAMPS)/eco2_final.done FORCE
	@$(call hash_files,$@,$(STAMPS)/eco3_layout.outputs $(STAMPS)/eco2_final.outputs flow/finish_gds.py \
	  flow/write_def.tcl flow/eco/keep_base_fill.py)

$(STAMPS)/eco3_final.done: $(STAMPS)/eco3_final.inputs
	rm -f $(ECO3_RESULTS)/6_final.* $(ECO3_RESULTS)/6_1_merged.gds
	$(ORFS) FLOW_VARIANT=$(ECO3_VARIANT) do-6_report
	! grep -E '^(\[ERROR|Error)' $(ECO3_LOGS)/6_report.log
	cp $(ECO3_RESULTS)/6_1_fill.sdc $(ECO3_RESULTS)/6_final.sdc
	$(ORFS) FLOW_VARIANT=$(ECO3_VARIANT) do-gds
	LAYOUT_DB=$(ECO3_RESULTS)/6_final.odb LAYOUT_DEF=$(ECO3_DEF) \
	  $(call router,flow/write_def.tcl,$(ECO3_LAYOUT_DIR)/write_final_def.log)
	$(call seal_and_fill,$(ECO3_RESULTS)/6_final.gds,$(ECO3_FINISH_DIR),$(ECO3_FINISH_DIR)/filled.gds)
	$(KIT_KLAYOUT) -r flow/eco/keep_base_fill.py -rd input=$(ECO3_FINISH_DIR)/filled.gds -rd start=$(ECO2_GDS) \
	  -rd output=$(ECO3_GDS) > $(ECO3_FINISH_DIR)/keep_base_fill.log 2>&1 || { tail -5 $(ECO3_FINISH_DIR)/keep_base_fill.log; exit 1; }
	grep -h '^keep_base_fill:' $(ECO3_FINISH_DIR)/keep_base_fill.log
	$(call hash_files,$(STAMPS)/eco3_final.outputs,$(ECO3_GDS) $(ECO3_DEF))
	touch $@

eco3-final: $(STAMPS)/eco3_final.done

# COMPARISONS WITH RELEASE 1.4

eco3-masks: $(STAMPS)/eco3_final.done
	mkdir -p $(ECO3_LAYOUT_DIR)
	$(ECO_PYTHON) flow/eco/mask_diff.py --threads $(NUM_CORES) $(ECO2_GDS) $(ECO3_GDS) \
	  2>&1 | tee $(ECO3_LAYOUT_DIR)/mask_diff.txt

eco3-rerouted: $(STAMPS)/eco3_final.done
	mkdir -p $(ECO3_LAYOUT_DIR)
	python3 flow/eco/rerouted_nets.py --release $(ECO2_DEF) --revision $(ECO3_DEF) \
	  --spares $(ECO3_SPARES_USED) --report $(ECO3_LAYOUT_DIR)/rerouted_nets.txt

# SIGN-OFF

signoff-eco3: eco3-final
	status=0; signoff run signoff/$(ECO3_NAME).toml -j 4 $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k --no-print-directory own-checks-eco3 || status=1; \
	exit $$status

# The spares of all three revisions are checked as used, and every other as still tied.
ECO3_SPARES_ALL := $(ECO3_LAYOUT_DIR)/spares_used_all.txt
check-spares-eco3:
	mkdir -p $(FLOW_WORK)/checks
	cat $(ECO_SPARES_USED) $(ECO2_SPARES_USED) $(ECO3_SPARES_USED) > $(ECO3_SPARES_ALL)
	status=0; for stage in 6_1_fill 6_final; do \
	  log=$(FLOW_WORK)/checks/spares_eco3_$$stage.log; \
	  LAYOUT_DB=$(ECO3_RESULTS)/$$stage.odb SPARE_REPORT=$(SPARE_REPORT) SPARE_USED=$(ECO3_SPARES_ALL) \
	    $(ROUTER) -exit -no_splash flow/check_spares.tcl > $$log 2>&1 || status=1; \
	  grep -h '^check_spares:' $$log | sed "s|^|eco3 $$stage |" || { tail -5 $$log; status=1; }; \
	done; \
	exit $$status

# The project's own checks on the revision's layout, with release 1.4's power beside it
ECO3_OWN_CHECKS := eco3-masks eco3-rerouted eco3-model-test eco3-tolerance eco3-register-timing eco3-mutants eco3-sram-pins \
  eco3-request-reset measure-eco3-request-timing \
  scan-shift reset-sim measure measure-eco3-net-slack check-spares-eco3 bist-gate pinout-check
own-checks-eco3:
	mkdir -p $(ECO3_LAYOUT_DIR)
	cat $(ECO_SPARES_USED) $(ECO2_SPARES_USED) $(ECO3_SPARES_USED) > $(ECO3_SPARES_ALL)
	$(MAKE) -k --no-print-directory $(ECO3_OWN_CHECKS) \
	  SCAN_NETLIST=$(ECO3_RESULTS)/6_final.v RESET_NETLIST=$(ECO3_RESULTS)/6_final.v \
	  RESET_RTL="$(sort $(wildcard $(ECO3_SOURCES)/rtl/*.sv))" CHECKS_DIR=build/checks/eco3 \
	  SPARE_USED=$(ECO3_SPARES_ALL) \
	  MEASURE_SIGNOFF=$(ECO3_SIGNOFF) MEASURE_GDS=$(ECO3_GDS) MEASURE_DIR=build/measure/eco3 \
	  MEASURE_CONFIG=signoff/$(ECO3_NAME).toml MEASURE_IR_CONFIG=signoff/$(ECO3_NAME).toml \
	  MEASURE_DESIGN_JSON=eco3/design.json \
	  MEASURE_POWER_BEFORE="build/measure/eco2/power build/signoff/$(ECO2_NAME)/layout/final.v build/signoff/$(ECO2_NAME)/parasitics" \
	  BIST_DIR=build/bist/eco3 BIST_NETLIST=$(ECO3_RESULTS)/6_final.v BIST_LAYOUT_DB=$(ECO3_RESULTS)/6_final.odb \
	  BIST_ID=29971 ECO_PINOUT_DEF=$(ECO3_DEF)

# Every flop that decides a connection memory write clears from the request reset, in the revised
# synthesis and in the layout
eco3-request-reset: $(STAMPS)/eco3_final.done
	python3 scripts/measure/request_reset.py --netlist $(ECO3_SYNTH_DIR)/brookite.v
	python3 scripts/measure/request_reset.py --netlist $(ECO3_RESULTS)/6_final.v

# The clear that the request reset flop launches, through the request flops' RESET_B to Q arcs to the
# connection macros' pin registers, timed at the three corners of func mode with sign-off's parasitics
ECO3_REQUEST_FLOP = $(shell awk '$$8 == "rs_request" {print $$1}' $(ECO3_SPARES_USED) 2>/dev/null)
measure-eco3-request-timing:
	@[ -n "$(ECO3_REQUEST_FLOP)" ] || { echo "request_reset_timing: FAIL no rs_request in $(ECO3_SPARES_USED)"; exit 1; }
	@mkdir -p $(MEASURE_DIR); status=0; \
	$(foreach corner,$(MEASURE_CORNERS),$(call measure_run,request_reset_timing,$(MEASURE_DIR)/request_reset_timing.$(corner).log,\
		MEASURE_MODE=func MEASURE_CORNER=$(corner) MEASURE_DB=$(MEASURE_DB) MEASURE_SPEF=$(MEASURE_PARASITICS)/$(corner).spef \
		MEASURE_SDC=$(MEASURE_CONSTRAINTS)/func.sdc MEASURE_LIBS="$(call measure_libs,$(corner))" \
		MEASURE_REQUEST_FLOP=$(ECO3_REQUEST_FLOP) \
		$(MEASURE_OPENROAD) -exit -no_init -no_splash scripts/measure/request_reset_timing.tcl)) \
	exit $$status

measure-eco3-net-slack:
	$(MAKE) --no-print-directory measure-eco-net-slack ECO_NETS=$(ECO3_NETS)

# MODEL AND TESTBENCH OF THE REVISION

eco3-model-test: $(STAMPS)/eco3_sources.done
	cd $(ECO3_SOURCES) && python3 -m pytest -q -p no:cacheprovider model

# The patches must apply, and the revision's testbench must pass on its RTL.
eco3-test: $(STAMPS)/eco3_sources.done
	signoff run signoff/$(ECO3_NAME).toml -j 4 --only lock,design,bench --out build/signoff/$(ECO3_NAME).ci

# Every fault put into the revision's new logic must be caught by the revision's testbench runs.
eco3-mutants: $(STAMPS)/eco3_sources.done
	python3 tests/eco3_mutants.py --sources $(ECO3_SOURCES) --work $(ECO3_DIR)/mutants \
	  --sram-pins-defines "$(ECO3_SRAM_PINS_DEFINES)" \
	  --make "$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))"

# The revision's bench entries, as the sign-off configuration lists them, at both ends of the clock
# ratio that the integration notes allow.
ECO3_BENCH_RUNS = $(shell python3 -c 'import json; print(" ".join(a.split("=", 1)[1] for a in json.load(open("eco3/design.json"))["bench"]["plusargs"]))')
eco3-tolerance: $(STAMPS)/eco3_sources.done
	@[ -n "$(strip $(ECO3_BENCH_RUNS))" ] || { echo "tolerance: no bench entries in eco3/design.json"; exit 1; }
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) bench-tolerance BENCH_DIR=$(ECO3_DIR)/tolerance \
	  BENCH_RTL="$(sort $(wildcard $(ECO3_SOURCES)/rtl/*.sv))" BENCH_SOURCES=$(ECO3_SOURCES)/tb/brookite_tb.sv \
	  BENCH_RUNS="$(ECO3_BENCH_RUNS)"

# The interface document's STREAMS_ACTIVE, read and BIST_RESULT timings, watched inside the design by
# a probe bound into the revision's testbench over its twelve entries.
ECO3_REGISTER_TIMING_DIR := $(ECO3_DIR)/register_timing
eco3-register-timing: $(STAMPS)/eco3_sources.done
	@[ -n "$(strip $(ECO3_BENCH_RUNS))" ] || { echo "register timing: no bench entries in eco3/design.json"; exit 1; }
	rm -f $(ECO3_REGISTER_TIMING_DIR)/verilator_*.log
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) bench-all BENCH_DIR=$(ECO3_REGISTER_TIMING_DIR) \
	  BENCH_RTL="$(sort $(wildcard $(ECO3_SOURCES)/rtl/*.sv))" \
	  BENCH_SOURCES="$(ECO3_SOURCES)/tb/brookite_tb.sv tests/probe/register_timing_probe.sv" \
	  BENCH_RUNS="$(ECO3_BENCH_RUNS)"
	python3 tests/probe/probe_summary.py $(foreach run,$(ECO3_BENCH_RUNS),$(ECO3_REGISTER_TIMING_DIR)/verilator_$(run).log)

# The SRAM control pin bench of sram-pins-check, on the revision's RTL, where the write request flops
# are reset by the register file's rst_n_request
ECO3_SRAM_PINS_DEFINES := +define+REQUEST_RESET=dut.u_core.u_registers.rst_n_request
eco3-sram-pins: $(STAMPS)/eco3_sources.done
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) sram-pins-check \
	  SRAM_PINS_RTL="$(sort $(wildcard $(ECO3_SOURCES)/rtl/*.sv))" SRAM_PINS_DEFINES="$(ECO3_SRAM_PINS_DEFINES)"
