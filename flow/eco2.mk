# SECOND METAL-ONLY REVISION

# Release 1.4 is a revision of the release 1.3 layout. Its RTL, testbench and model changes are
# patches on the release 1.3 sources, and the new logic is a patch plan that is proved against the
# revised synthesis before it is applied to the release 1.3 database.
ECO2_NAME := brookite_eco2
ECO2_DIR ?= build/eco2
ECO2_SOURCES := $(ECO2_DIR)/src
ECO2_SYNTH_DIR := $(ECO2_DIR)/synth
ECO2_PLAN_DIR := $(ECO2_DIR)/plan
ECO2_LAYOUT_DIR := $(ECO2_DIR)/layout
ECO2_PATCHES := $(sort $(wildcard eco2/*.patch))
ECO2_VARIANT := eco2
ECO2_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/brookite/$(ECO2_VARIANT)
ECO2_LOGS := $(FLOW_WORK)/logs/ihp-sg13g2/brookite/$(ECO2_VARIANT)
ECO2_GDS := $(FLOW_WORK)/$(ECO2_NAME).gds
ECO2_DEF := $(FLOW_WORK)/$(ECO2_NAME)_final.def
ECO2_FINISH_DIR := $(FLOW_WORK)/finish_$(ECO2_VARIANT)
ECO2_SIGNOFF := build/signoff/$(ECO2_NAME)
ECO2_SPARES_USED := $(ECO2_LAYOUT_DIR)/spares_used.txt
ECO2_NETS := $(ECO2_LAYOUT_DIR)/eco_nets.txt

.PHONY: eco2-sources eco2-synth eco2-plan eco2-layout eco2-final eco2-masks eco2-rerouted signoff-eco2 \
  own-checks-eco2 check-spares-eco2 eco2-test eco2-model-test eco2-tolerance eco2-register-timing measure-eco2-net-slack

# SOURCES AND SYNTHESIS

$(STAMPS)/eco2_sources.inputs: $(STAMPS)/eco_sources.done FORCE
	@$(call hash_files,$@,$(STAMPS)/eco_sources.outputs $(ECO2_PATCHES))

$(STAMPS)/eco2_sources.done: $(STAMPS)/eco2_sources.inputs
	rm -rf $(ECO2_SOURCES)
	mkdir -p $(ECO2_SOURCES)
	cp -r $(ECO_SOURCES)/. $(ECO2_SOURCES)/
	for patch in $(ECO2_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -p1 --batch --forward --no-backup-if-mismatch -d $(ECO2_SOURCES) < $$patch || exit 1; \
	done
	! find $(ECO2_SOURCES) -name '*.rej' | grep .
	$(call hash_files,$(STAMPS)/eco2_sources.outputs,$$(find $(ECO2_SOURCES) -type f | sort))
	touch $@

eco2-sources: $(STAMPS)/eco2_sources.done

$(STAMPS)/eco2_synth.inputs: $(STAMPS)/eco2_sources.done FORCE
	@$(call hash_files,$@,$(STAMPS)/eco2_sources.outputs $(SYNTHESIS_SCRIPT) $(FLOW_SDC) tools/flow.mk)

$(STAMPS)/eco2_synth.done: $(STAMPS)/eco2_synth.inputs
	$(MAKE) --no-print-directory eco-synthesize SYNTH_DIR=$(ECO2_SYNTH_DIR) ECO_SOURCES=$(ECO2_SOURCES)
	$(call hash_files,$(STAMPS)/eco2_synth.outputs,$(ECO2_SYNTH_DIR)/brookite.v)
	touch $@

eco2-synth: $(STAMPS)/eco2_synth.done

# PATCH PLAN

# The plan names its nets on the release 1.3 layout. Every changed compare point of the revised
# synthesis must be proved on the patched netlist, and every other point that the patch reaches
# must still equal the release 1.3 layout.
ECO2_PLAN_INPUTS := eco2/plan.json flow/eco/plan_patch.py flow/eco/derive_patch.py $(ECO_CELL_LIBRARY) \
  $(ECO_BOX_LIBRARIES)

$(STAMPS)/eco2_plan.inputs: $(STAMPS)/eco2_synth.done $(STAMPS)/eco_synth.done $(STAMPS)/eco_final.done FORCE
	@$(call hash_files,$@,$(STAMPS)/eco2_synth.outputs $(STAMPS)/eco_synth.outputs $(ECO_RESULTS)/6_final.v \
	  $(ECO_DEF) $(ECO2_PLAN_INPUTS))

$(STAMPS)/eco2_plan.done: $(STAMPS)/eco2_plan.inputs
	rm -rf $(ECO2_PLAN_DIR)
	mkdir -p $(ECO2_PLAN_DIR)
	python3 flow/eco/plan_patch.py --release $(ECO_SYNTH_DIR)/brookite.v --revised $(ECO2_SYNTH_DIR)/brookite.v \
	  --layout $(ECO_RESULTS)/6_final.v --places $(ECO_DEF) --plan eco2/plan.json \
	  --liberty $(ECO_CELL_LIBRARY) $(addprefix --box-liberty ,$(ECO_BOX_LIBRARIES)) --work $(ECO2_PLAN_DIR) \
	  2>&1 | tee $(ECO2_PLAN_DIR)/plan.log
	$(call hash_files,$(STAMPS)/eco2_plan.outputs,$(ECO2_PLAN_DIR)/patch.json)
	touch $@

eco2-plan: $(STAMPS)/eco2_plan.done

# APPLY AND ROUTE

ECO2_LAYOUT_INPUTS = $(ECO2_PLAN_DIR)/patch.json $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.sdc $(SPARE_REPORT) \
  flow/eco/apply_patch.tcl flow/routing_layers.tcl flow/config.mk tools/eco.mk tools/flow.mk

$(STAMPS)/eco2_layout.inputs: $(STAMPS)/eco_final.done $(STAMPS)/eco2_plan.done FORCE
	@$(call hash_files,$@,$(ECO2_LAYOUT_INPUTS))

$(STAMPS)/eco2_layout.done: $(STAMPS)/eco2_layout.inputs
	rm -f $(ECO2_RESULTS)/6_0_eco.spef $(ECO2_RESULTS)/6_1_fill.* $(ECO2_SPARES_USED) $(ECO2_NETS)
	mkdir -p $(ECO2_LAYOUT_DIR)
	ECO_START_DB=$(CURDIR)/$(ECO_RESULTS)/6_final.odb ECO_START_SDC=$(CURDIR)/$(ECO_RESULTS)/6_final.sdc \
	  ECO_PATCH=$(abspath $(ECO2_PLAN_DIR)/patch.json) SPARE_REPORT=$(CURDIR)/$(SPARE_REPORT) \
	  ECO_SPARES_REPORT=$(CURDIR)/$(ECO2_SPARES_USED) ECO_NETS_REPORT=$(CURDIR)/$(ECO2_NETS) \
	  ECO_DETAILED_ROUTE_ARGS="$(ECO_DETAILED_ROUTE_ARGS)" \
	  $(ORFS) FLOW_VARIANT=$(ECO2_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/eco/apply_patch.tcl \
	  RUN_LOG_NAME_STEM=6_0_eco
	grep -h '^apply_patch:' $(ECO2_LOGS)/6_0_eco.log | grep -v ' nets touched:'
	grep -q '^apply_patch: PASS' $(ECO2_LOGS)/6_0_eco.log
	$(call hash_files,$(STAMPS)/eco2_layout.outputs,$(ECO2_RESULTS)/6_1_fill.odb $(ECO2_RESULTS)/6_1_fill.sdc)
	touch $@

eco2-layout: $(STAMPS)/eco2_layout.done

# REPORT, GDS, SEAL, FILL AND DEF

# The fill step keeps Activ and GatPoly fill clear of every instance, the vias of new wires too, so
# the revision takes that base-layer fill from release 1.3's GDS and regenerates only the metal fill.

$(STAMPS)/eco2_final.inputs: $(STAMPS)/eco2_layout.done $(STAMPS)/eco_final.done FORCE
	@$(call hash_files,$@,$(STAMPS)/eco2_layout.outputs $(STAMPS)/eco_final.outputs flow/finish_gds.py \
	  flow/write_def.tcl flow/eco/keep_base_fill.py)

$(STAMPS)/eco2_final.done: $(STAMPS)/eco2_final.inputs
	rm -f $(ECO2_RESULTS)/6_final.* $(ECO2_RESULTS)/6_1_merged.gds
	$(ORFS) FLOW_VARIANT=$(ECO2_VARIANT) do-6_report
	! grep -E '^(\[ERROR|Error)' $(ECO2_LOGS)/6_report.log
	cp $(ECO2_RESULTS)/6_1_fill.sdc $(ECO2_RESULTS)/6_final.sdc
	$(ORFS) FLOW_VARIANT=$(ECO2_VARIANT) do-gds
	LAYOUT_DB=$(ECO2_RESULTS)/6_final.odb LAYOUT_DEF=$(ECO2_DEF) \
	  $(call router,flow/write_def.tcl,$(ECO2_LAYOUT_DIR)/write_final_def.log)
	$(call seal_and_fill,$(ECO2_RESULTS)/6_final.gds,$(ECO2_FINISH_DIR),$(ECO2_FINISH_DIR)/filled.gds)
	$(KIT_KLAYOUT) -r flow/eco/keep_base_fill.py -rd input=$(ECO2_FINISH_DIR)/filled.gds -rd start=$(ECO_GDS) \
	  -rd output=$(ECO2_GDS) > $(ECO2_FINISH_DIR)/keep_base_fill.log 2>&1 || { tail -5 $(ECO2_FINISH_DIR)/keep_base_fill.log; exit 1; }
	grep -h '^keep_base_fill:' $(ECO2_FINISH_DIR)/keep_base_fill.log
	$(call hash_files,$(STAMPS)/eco2_final.outputs,$(ECO2_GDS) $(ECO2_DEF))
	touch $@

eco2-final: $(STAMPS)/eco2_final.done

# COMPARISONS WITH RELEASE 1.3

eco2-masks: $(STAMPS)/eco2_final.done
	mkdir -p $(ECO2_LAYOUT_DIR)
	$(ECO_PYTHON) flow/eco/mask_diff.py --threads $(NUM_CORES) $(ECO_GDS) $(ECO2_GDS) \
	  2>&1 | tee $(ECO2_LAYOUT_DIR)/mask_diff.txt

eco2-rerouted: $(STAMPS)/eco2_final.done
	mkdir -p $(ECO2_LAYOUT_DIR)
	python3 flow/eco/rerouted_nets.py --release $(ECO_DEF) --revision $(ECO2_DEF) \
	  --spares $(ECO2_SPARES_USED) --report $(ECO2_LAYOUT_DIR)/rerouted_nets.txt

# SIGN-OFF

signoff-eco2: eco2-final
	status=0; signoff run signoff/$(ECO2_NAME).toml -j 4 $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k --no-print-directory own-checks-eco2 || status=1; \
	exit $$status

# The spares of both revisions are checked as used, and every other as still tied.
ECO2_SPARES_ALL := $(ECO2_LAYOUT_DIR)/spares_used_all.txt
check-spares-eco2:
	mkdir -p $(FLOW_WORK)/checks
	cat $(ECO_SPARES_USED) $(ECO2_SPARES_USED) > $(ECO2_SPARES_ALL)
	status=0; for stage in 6_1_fill 6_final; do \
	  log=$(FLOW_WORK)/checks/spares_eco2_$$stage.log; \
	  LAYOUT_DB=$(ECO2_RESULTS)/$$stage.odb SPARE_REPORT=$(SPARE_REPORT) SPARE_USED=$(ECO2_SPARES_ALL) \
	    $(ROUTER) -exit -no_splash flow/check_spares.tcl > $$log 2>&1 || status=1; \
	  grep -h '^check_spares:' $$log | sed "s|^|eco2 $$stage |" || { tail -5 $$log; status=1; }; \
	done; \
	exit $$status

# The project's own checks on the revision's layout, with release 1.3's power beside it
ECO2_OWN_CHECKS := eco2-masks eco2-rerouted eco2-model-test eco2-tolerance eco2-register-timing eco2-mutants sram-pins-check scan-shift reset-sim \
  measure measure-eco2-net-slack check-spares-eco2 bist-gate pinout-check
own-checks-eco2:
	mkdir -p $(ECO2_LAYOUT_DIR)
	cat $(ECO_SPARES_USED) $(ECO2_SPARES_USED) > $(ECO2_SPARES_ALL)
	$(MAKE) -k --no-print-directory $(ECO2_OWN_CHECKS) \
	  SCAN_NETLIST=$(ECO2_RESULTS)/6_final.v RESET_NETLIST=$(ECO2_RESULTS)/6_final.v \
	  RESET_RTL="$(sort $(wildcard $(ECO2_SOURCES)/rtl/*.sv))" CHECKS_DIR=build/checks/eco2 \
	  SPARE_USED=$(ECO2_SPARES_ALL) \
	  MEASURE_SIGNOFF=$(ECO2_SIGNOFF) MEASURE_GDS=$(ECO2_GDS) MEASURE_DIR=build/measure/eco2 \
	  MEASURE_CONFIG=signoff/$(ECO2_NAME).toml MEASURE_IR_CONFIG=signoff/$(ECO2_NAME).toml \
	  MEASURE_DESIGN_JSON=eco2/design.json \
	  MEASURE_POWER_BEFORE="build/measure/eco1/power build/signoff/$(ECO_NAME)/layout/final.v build/signoff/$(ECO_NAME)/parasitics" \
	  BIST_DIR=build/bist/eco2 BIST_NETLIST=$(ECO2_RESULTS)/6_final.v BIST_LAYOUT_DB=$(ECO2_RESULTS)/6_final.odb \
	  BIST_ID=29970 ECO_PINOUT_DEF=$(ECO2_DEF)

measure-eco2-net-slack:
	$(MAKE) --no-print-directory measure-eco-net-slack ECO_NETS=$(ECO2_NETS)

# MODEL AND TESTBENCH OF THE REVISION

eco2-model-test: $(STAMPS)/eco2_sources.done
	cd $(ECO2_SOURCES) && python3 -m pytest -q -p no:cacheprovider model

# The patches must apply, and the revision's testbench must pass on its RTL.
eco2-test: $(STAMPS)/eco2_sources.done
	signoff run signoff/$(ECO2_NAME).toml -j 4 --only lock,design,bench --out build/signoff/$(ECO2_NAME).ci

# Every fault put into the revision's new logic must be caught by the revision's testbench runs.
eco2-mutants: $(STAMPS)/eco2_sources.done
	python3 tests/eco2_mutants.py --patch eco2/rtl.patch --sources $(ECO2_SOURCES) --work $(ECO2_DIR)/mutants \
	  --make "$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))"

# The revision's bench entries, as the sign-off configuration lists them, at both ends of the clock
# ratio that the integration notes allow.
ECO2_BENCH_RUNS = $(shell python3 -c 'import json; print(" ".join(a.split("=", 1)[1] for a in json.load(open("eco2/design.json"))["bench"]["plusargs"]))')
eco2-tolerance: $(STAMPS)/eco2_sources.done
	@[ -n "$(strip $(ECO2_BENCH_RUNS))" ] || { echo "tolerance: no bench entries in eco2/design.json"; exit 1; }
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) bench-tolerance BENCH_DIR=$(ECO2_DIR)/tolerance \
	  BENCH_RTL="$(sort $(wildcard $(ECO2_SOURCES)/rtl/*.sv))" BENCH_SOURCES=$(ECO2_SOURCES)/tb/brookite_tb.sv \
	  BENCH_RUNS="$(ECO2_BENCH_RUNS)"

# The interface document's STREAMS_ACTIVE, read and BIST_RESULT timings, watched inside the design by
# a probe bound into the revision's testbench over its twelve entries.
REGISTER_TIMING_DIR := $(ECO2_DIR)/register_timing
eco2-register-timing: $(STAMPS)/eco2_sources.done
	@[ -n "$(strip $(ECO2_BENCH_RUNS))" ] || { echo "register timing: no bench entries in eco2/design.json"; exit 1; }
	rm -f $(REGISTER_TIMING_DIR)/verilator_*.log
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) bench-all BENCH_DIR=$(REGISTER_TIMING_DIR) \
	  BENCH_RTL="$(sort $(wildcard $(ECO2_SOURCES)/rtl/*.sv))" \
	  BENCH_SOURCES="$(ECO2_SOURCES)/tb/brookite_tb.sv tests/probe/register_timing_probe.sv" \
	  BENCH_RUNS="$(ECO2_BENCH_RUNS)"
	python3 tests/probe/probe_summary.py $(foreach run,$(ECO2_BENCH_RUNS),$(REGISTER_TIMING_DIR)/verilator_$(run).log)

# The sign-off bench may not reach inside the design, so the SRAM control pins are watched by a bench
# of the project's own: every pin change must fall in a time step with a rising edge of its macro's
# clock, also when rst_n falls in a write, and every connection word must stay whole. It also lets the
# reset reach one request flop of the register file 0.3 ns after the others, which release 1.4 fails.
SRAM_PINS_RTL ?= $(sort $(wildcard $(ECO2_SOURCES)/rtl/*.sv))
sram-pins-check: $(STAMPS)/eco2_sources.done
	mkdir -p $(CHECKS_DIR)
	status=0; $(SIMULATE) --top sram_pins_tb $(SRAM_PINS_DEFINES) tests/sram_pins/sram_pins_tb.sv $(SRAM_PINS_RTL) \
	  > $(CHECKS_DIR)/sram_pins.log 2>&1 || status=$$?; \
	$(call simulation_result,$(CHECKS_DIR)/sram_pins.log,sram pins)
