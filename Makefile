SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := all
MAKEFLAGS += --no-builtin-rules

include tools/flow.mk
include tools/sim.mk
include tools/checks.mk
include tools/power.mk
include tools/bist.mk
include tools/eco_map.mk
include scripts/measure/measure.mk

export NUM_CORES ?= 4
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
STAMPS ?= build/stamps
FLOW_WORK ?= build/flow
RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/brookite/base
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
        WORK_HOME=$(CURDIR)/$(FLOW_WORK)
PLACED_DEF := $(FLOW_WORK)/brookite_placed.def
FINAL_DEF := $(FLOW_WORK)/brookite_final.def
MODES := func shift bist
include flow/handoff.mk
include scripts/pinout.mk
include flow/eco.mk
include flow/eco2.mk
include flow/eco3.mk
include tests/eco.mk

# INPUTS BY STAGE

RTL := $(sort $(wildcard rtl/*.sv))
FLOW_SDC := constraints/flow.sdc constraints/brookite.sdc constraints/common.sdc
SYNTH_INPUTS := $(RTL) $(SYNTHESIS_SCRIPT) $(FLOW_SDC) tools/flow.mk
FLOORPLAN_INPUTS := flow/config.mk tools/flow.mk $(FLOW_SDC) flow/pad_ring.tcl flow/tracks.tcl \
  flow/routing_layers.tcl flow/macro_place.tcl flow/rows.tcl flow/power_grid.tcl flow/pad_straps.tcl \
  flow/pre_floorplan.tcl flow/post_floorplan.tcl $(wildcard flow/scan_swap.tcl)
PLACE_INPUTS := flow/pre_global_place.tcl flow/post_global_place.tcl $(wildcard flow/scan_stitch.tcl) flow/spare_cells.tcl
CTS_INPUTS := flow/post_cts.tcl flow/clock_gates.tcl flow/clock_root.tcl flow/scan_order.tcl flow/sram_clock.tcl
ROUTE_INPUTS := flow/eco.tcl
PLACE_CHECK_INPUTS := flow/check_place.tcl scripts/check_floorplan.py $(wildcard constraints/*.sdc)

# CONTENT HASHES

# A stage's .inputs file is rewritten only when the content of its inputs changes, and its
# .outputs file only when the content of its results changes, so dates never start a stage.
define hash_files
mkdir -p $(STAMPS) && sha256sum $(2) > $(1).new && { cmp -s $(1).new $(1) && rm $(1).new || mv $(1).new $(1); }
endef

.PHONY: FORCE
FORCE:

$(STAMPS)/synth.inputs: FORCE
	@$(call hash_files,$@,$(SYNTH_INPUTS))

$(STAMPS)/floorplan.inputs: $(STAMPS)/synth.done FORCE
	@$(call hash_files,$@,$(STAMPS)/synth.outputs $(FLOORPLAN_INPUTS))

$(STAMPS)/place.inputs: $(STAMPS)/floorplan.done FORCE
	@$(call hash_files,$@,$(STAMPS)/floorplan.outputs $(PLACE_INPUTS))

$(STAMPS)/place_check.inputs: $(STAMPS)/place.done FORCE
	@$(call hash_files,$@,$(STAMPS)/place.outputs $(PLACE_CHECK_INPUTS))

$(STAMPS)/cts.inputs: $(STAMPS)/place.done FORCE
	@$(call hash_files,$@,$(STAMPS)/place.outputs $(CTS_INPUTS))

$(STAMPS)/route.inputs: $(STAMPS)/cts.done FORCE
	@$(call hash_files,$@,$(STAMPS)/cts.outputs $(ROUTE_INPUTS))

$(STAMPS)/final.inputs: $(STAMPS)/route.done FORCE
	@$(call hash_files,$@,$(STAMPS)/route.outputs)

# SYNTHESIS

.PHONY: synth
synth: $(STAMPS)/synth.done

$(STAMPS)/synth.done: $(STAMPS)/synth.inputs
	$(call synthesize,$(RTL))
	$(call hash_files,$(STAMPS)/synth.outputs,$(SYNTH_NETLIST))
	touch $@

# FLOORPLAN

.PHONY: floorplan
floorplan: $(STAMPS)/floorplan.done

$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.inputs
	$(ORFS) do-yosys do-1_synth do-floorplan
	$(call hash_files,$(STAMPS)/floorplan.outputs,$(RESULTS)/2_floorplan.odb $(RESULTS)/2_floorplan.sdc)
	touch $@

.PHONY: check-floorplan
check-floorplan: $(STAMPS)/place.done
	python3 scripts/check_floorplan.py --def $(PLACED_DEF) --config flow/config.mk

# PLACEMENT

.PHONY: place
place: $(STAMPS)/place_check.done

$(STAMPS)/place.done: $(STAMPS)/place.inputs
	$(ORFS) do-place
	LAYOUT_DB=$(RESULTS)/3_place.odb LAYOUT_DEF=$(PLACED_DEF) $(call router,flow/write_def.tcl,$(FLOW_WORK)/write_placed_def.log)
	$(call hash_files,$(STAMPS)/place.outputs,$(PLACED_DEF) $(RESULTS)/3_place.sdc)
	touch $@

CHECK_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_io.lef \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_1024x32_c2_bm_bist.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef
CHECK_LIBS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib

# Every mode and the flow's own constraints are read on the placed layout. A name that
# matches nothing, an unconstrained endpoint, an illegal macro or an open supply fails.
$(STAMPS)/place_check.done: $(STAMPS)/place_check.inputs
	mkdir -p $(FLOW_WORK)/checks
	status=0; for sdc in constraints/flow.sdc $(MODES:%=constraints/%.sdc); do \
	  log=$(FLOW_WORK)/checks/place_$$(basename $$sdc .sdc).log; \
	  CHECK_LEFS="$(CHECK_LEFS)" CHECK_LIBS="$(CHECK_LIBS)" CHECK_DEF=$(PLACED_DEF) CHECK_SDC=$$sdc \
	    openroad -no_splash -exit flow/check_place.tcl > $$log 2>&1 || status=1; \
	  if awk '/^CONSTRAINTS BEGIN/{on=1} /^CONSTRAINTS END/{on=0} on && /not found|no valid objects/' $$log | grep .; then \
	    echo "$$sdc names objects that the layout lacks"; status=1; fi; \
	  grep -h '^FAIL' $$log || true; \
	  grep -h '^spare cells:' $$log | sed "s|^|$$sdc: |" || true; \
	done; \
	python3 scripts/check_floorplan.py --def $(PLACED_DEF) --config flow/config.mk || status=1; \
	exit $$status
	touch $@

# PLACED TIMING

.PHONY: timing
timing: $(STAMPS)/place.done
	REPORT_LIBS="$(CHECK_LIBS)" LAYOUT_DB=$(RESULTS)/3_place.odb LAYOUT_SDC=constraints/func.sdc \
	  $(call router,flow/report_timing.tcl,$(FLOW_WORK)/timing_placed.log)

# EARLY SIGN-OFF

.PHONY: early
early: $(STAMPS)/place.done
	signoff run signoff/brookite.toml -j 4 --out build/signoff/brookite.early --early $(PLACED_DEF)

# CLOCK TREE, ROUTING AND FINISH

.PHONY: cts route final gds
cts: $(STAMPS)/cts.done
route: $(STAMPS)/route.done
final gds: $(STAMPS)/finish.done

$(STAMPS)/cts.done: $(STAMPS)/cts.inputs
	$(ORFS) do-cts
	$(call hash_files,$(STAMPS)/cts.outputs,$(RESULTS)/4_cts.odb)
	touch $@

# The routed database is repaired once more on its own extracted parasitics. The step's log
# must show the reroute count and no error, since the flow's script runner passes no exit code.
ECO_LOG := $(FLOW_WORK)/logs/ihp-sg13g2/brookite/base/5_4_eco.log
$(STAMPS)/route.done: $(STAMPS)/route.inputs
	$(ORFS) do-route
	cp $(RESULTS)/5_route.odb $(RESULTS)/5_route_before_eco.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	grep -h 'FLW-0940' $(ECO_LOG)
	! grep -E '^(\[ERROR|Error)' $(ECO_LOG)
	$(call hash_files,$(STAMPS)/route.outputs,$(RESULTS)/5_route.odb)
	touch $@

$(STAMPS)/final.done: $(STAMPS)/final.inputs
	$(ORFS) do-finish do-gds
	LAYOUT_DB=$(RESULTS)/6_final.odb LAYOUT_DEF=$(FINAL_DEF) $(call router,flow/write_def.tcl,$(FLOW_WORK)/write_final_def.log)
	touch $@

# SPARE CELLS

# The spare cells that placement made are checked again in the database of every later stage.
SPARE_REPORT := $(FLOW_WORK)/reports/ihp-sg13g2/brookite/base/spare_cells.rpt
SPARE_STAGES := 3_place 4_cts 5_route 6_final

.PHONY: check-spares
check-spares: $(STAMPS)/final.done
	mkdir -p $(FLOW_WORK)/checks
	status=0; for stage in $(SPARE_STAGES); do \
	  log=$(FLOW_WORK)/checks/spares_$$stage.log; \
	  LAYOUT_DB=$(RESULTS)/$$stage.odb SPARE_REPORT=$(SPARE_REPORT) \
	    $(ROUTER) -exit -no_splash flow/check_spares.tcl > $$log 2>&1 || status=1; \
	  grep -h '^check_spares:' $$log | sed "s|^|$$stage |" || { tail -5 $$log; status=1; }; \
	done; \
	exit $$status

# SEAL RING AND FILL

# The seal ring is added first. The fill is then found in horizontal bands, one run each side by
# side, and a last run adds the bands' shapes.
FINISHED_GDS := $(FLOW_WORK)/brookite.gds
FINISH_DIR := $(FLOW_WORK)/finish
FILL_BANDS := $(shell seq 0 $$(($(NUM_CORES) - 1)))
KIT_KLAYOUT := PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz

$(STAMPS)/finish.inputs: $(STAMPS)/final.done FORCE
	@$(call hash_files,$@,$(RESULTS)/6_final.gds flow/finish_gds.py)

$(STAMPS)/finish.done: $(STAMPS)/finish.inputs
	rm -rf $(FINISH_DIR)
	mkdir -p $(FINISH_DIR)
	$(KIT_KLAYOUT) -r flow/finish_gds.py -rd input=$(RESULTS)/6_final.gds -rd output=$(FINISH_DIR)/sealed.gds \
	  > $(FINISH_DIR)/seal.log 2>&1 || { tail -5 $(FINISH_DIR)/seal.log; exit 1; }
	grep -h '^finish_gds:' $(FINISH_DIR)/seal.log
	for band in $(FILL_BANDS); do \
	  $(KIT_KLAYOUT) -r flow/finish_gds.py -rd input=$(FINISH_DIR)/sealed.gds -rd band=$$band \
	    -rd bands=$(words $(FILL_BANDS)) -rd output=$(FINISH_DIR)/band_$$band.gds > $(FINISH_DIR)/band_$$band.log 2>&1 & \
	done; wait
	for band in $(FILL_BANDS); do grep -h '^finish_gds: band' $(FINISH_DIR)/band_$$band.log || \
	  { tail -5 $(FINISH_DIR)/band_$$band.log; exit 1; }; done
	$(KIT_KLAYOUT) -r flow/finish_gds.py -rd input=$(FINISH_DIR)/sealed.gds -rd output=$(FINISHED_GDS) \
	  -rd parts="$(FILL_BANDS:%=$(FINISH_DIR)/band_%.gds)" > $(FINISH_DIR)/finish.log 2>&1 || { tail -5 $(FINISH_DIR)/finish.log; exit 1; }
	grep -h '^finish_gds:' $(FINISH_DIR)/finish.log
	grep -q '^finish_gds: wrote' $(FINISH_DIR)/finish.log
	touch $@

# LAYOUT PICTURE

.PHONY: picture
picture: $(STAMPS)/place.done
	mkdir -p doc
	LAYOUT_DEF=$$(if [ -f $(FINAL_DEF) ]; then echo $(FINAL_DEF); else echo $(PLACED_DEF); fi) \
	  LAYOUT_LEFS="$(CHECK_LEFS)" LAYOUT_PNG=doc/layout.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/layout_image.tcl

# EQUIVALENCE

.PHONY: equivalence-check
equivalence-check: $(STAMPS)/place.done
	$(call equivalence,$(RESULTS)/3_place.odb,$(RTL))

# TESTS

.PHONY: test model-test pointer-test signoff-bench ci
model-test:
	python3 -m pytest -q model

signoff-bench:
	signoff run signoff/brookite.toml -j 4 --only lock,design,bench,coverage,mutants --out build/signoff/bench

test: model-test pointer-test signoff-bench

ci: test eco3-model-test eco3-test place equivalence-check early

# SIGN-OFF

# The sign-off command first, then the project's own checks of what it does not measure, for the
# release 1.2 layout and its three metal-only revisions (releases 1.3, 1.4 and 1.5). The own checks
# run on past a failing one, so that a listed miss hides none of the others. The earlier releases'
# figures stay the record of their layouts, so their runs are held to them and SIGNOFF_FLAGS (such
# as --record) go to the newest revision.
.PHONY: signoff signoff-releases own-checks
SIGNOFF_FLAGS ?=
signoff: $(STAMPS)/finish.done
	status=0; \
	$(MAKE) --no-print-directory signoff-releases || status=1; \
	$(MAKE) --no-print-directory signoff-eco3 || status=1; \
	exit $$status

signoff-releases: $(STAMPS)/finish.done
	status=0; \
	signoff run signoff/brookite.toml -j 4 || status=1; \
	$(MAKE) -k --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory signoff-eco1 SIGNOFF_FLAGS= || status=1; \
	$(MAKE) --no-print-directory signoff-eco2 SIGNOFF_FLAGS= || status=1; \
	exit $$status

own-checks: scan-shift reset-sim measure check-spares

.PHONY: all
all: final

.PHONY: clean
clean:
	rm -rf $(STAMPS) $(FLOW_WORK) $(SYNTH_DIR) $(EQUIVALENCE_DIR)
