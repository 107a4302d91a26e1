# METAL-ONLY REVISION: LAYOUT

include tools/eco.mk

# The patch is applied to the release database as a flow variant of its own, which the stock
# flow then reports and streams like the release.
ECO_VARIANT := eco1
ECO_PATCH ?= $(ECO_DIR)/derive/patch.json
ECO_LAYOUT_DIR = $(ECO_DIR)/layout
ECO_RESULTS ?= $(FLOW_WORK)/results/ihp-sg13g2/brookite/$(ECO_VARIANT)
ECO_LOGS = $(FLOW_WORK)/logs/ihp-sg13g2/brookite/$(ECO_VARIANT)
ECO_GDS = $(FLOW_WORK)/$(ECO_NAME).gds
ECO_DEF = $(FLOW_WORK)/$(ECO_NAME)_final.def
ECO_FINISH_DIR = $(FLOW_WORK)/finish_$(ECO_VARIANT)
ECO_SPARES_USED ?= $(ECO_LAYOUT_DIR)/spares_used.txt
ECO_NETS ?= $(ECO_LAYOUT_DIR)/eco_nets.txt
ECO_LAYOUT_INPUTS = $(ECO_PATCH) $(RESULTS)/6_final.odb $(RESULTS)/6_final.sdc $(SPARE_REPORT) \
  flow/eco/apply_patch.tcl flow/routing_layers.tcl flow/config.mk tools/eco.mk tools/flow.mk
ECO_PYTHON ?= $(or $(PYTHON_EXE),/opt/eda/bin/python3)

.PHONY: eco-layout eco-final eco-masks eco-rerouted

# APPLY AND ROUTE

$(STAMPS)/eco_layout.inputs: $(STAMPS)/final.done $(STAMPS)/eco_derive.done FORCE
	@$(call hash_files,$@,$(ECO_LAYOUT_INPUTS))

# The flow's script runner passes no exit code, so the step's log must end on its pass line.
$(STAMPS)/eco_layout.done: $(STAMPS)/eco_layout.inputs
	rm -f $(ECO_RESULTS)/6_0_eco.spef $(ECO_RESULTS)/6_1_fill.* $(ECO_SPARES_USED) $(ECO_NETS)
	mkdir -p $(ECO_LAYOUT_DIR)
	ECO_START_DB=$(CURDIR)/$(RESULTS)/6_final.odb ECO_START_SDC=$(CURDIR)/$(RESULTS)/6_final.sdc \
	  ECO_PATCH=$(abspath $(ECO_PATCH)) SPARE_REPORT=$(CURDIR)/$(SPARE_REPORT) \
	  ECO_SPARES_REPORT=$(CURDIR)/$(ECO_SPARES_USED) ECO_NETS_REPORT=$(CURDIR)/$(ECO_NETS) \
	  ECO_DETAILED_ROUTE_ARGS="$(ECO_DETAILED_ROUTE_ARGS)" \
	  $(ORFS) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/eco/apply_patch.tcl \
	  RUN_LOG_NAME_STEM=6_0_eco
	grep -h '^apply_patch:' $(ECO_LOGS)/6_0_eco.log | grep -v ' nets touched:'
	grep -q '^apply_patch: PASS' $(ECO_LOGS)/6_0_eco.log
	$(call hash_files,$(STAMPS)/eco_layout.outputs,$(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_1_fill.sdc)
	touch $@

eco-layout: $(STAMPS)/eco_layout.done

# REPORT, GDS, SEAL, FILL AND DEF

$(STAMPS)/eco_final.inputs: $(STAMPS)/eco_layout.done FORCE
	@$(call hash_files,$@,$(STAMPS)/eco_layout.outputs flow/finish_gds.py flow/write_def.tcl)

# $(1): merged GDS, $(2): work folder, $(3): sealed and filled GDS
define seal_and_fill
	rm -rf $(2)
	mkdir -p $(2)
	$(KIT_KLAYOUT) -r flow/finish_gds.py -rd input=$(1) -rd output=$(2)/sealed.gds \
	  > $(2)/seal.log 2>&1 || { tail -5 $(2)/seal.log; exit 1; }
	grep -h '^finish_gds:' $(2)/seal.log
	for band in $(FILL_BANDS); do \
	  $(KIT_KLAYOUT) -r flow/finish_gds.py -rd input=$(2)/sealed.gds -rd band=$$band \
	    -rd bands=$(words $(FILL_BANDS)) -rd output=$(2)/band_$$band.gds > $(2)/band_$$band.log 2>&1 & \
	done; wait
	for band in $(FILL_BANDS); do grep -h '^finish_gds: band' $(2)/band_$$band.log || \
	  { tail -5 $(2)/band_$$band.log; exit 1; }; done
	$(KIT_KLAYOUT) -r flow/finish_gds.py -rd input=$(2)/sealed.gds -rd output=$(3) \
	  -rd parts="$(FILL_BANDS:%=$(2)/band_%.gds)" > $(2)/finish.log 2>&1 || { tail -5 $(2)/finish.log; exit 1; }
	grep -h '^finish_gds:' $(2)/finish.log
	grep -q '^finish_gds: wrote' $(2)/finish.log
endef

# The report step's log must show no error, for the same reason as above. The constraints are
# the release's, so 6_final.sdc is their copy, as the stock finish makes it.
$(STAMPS)/eco_final.done: $(STAMPS)/eco_final.inputs
	rm -f $(ECO_RESULTS)/6_final.* $(ECO_RESULTS)/6_1_merged.gds
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-6_report
	! grep -E '^(\[ERROR|Error)' $(ECO_LOGS)/6_report.log
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-gds
	LAYOUT_DB=$(ECO_RESULTS)/6_final.odb LAYOUT_DEF=$(ECO_DEF) \
	  $(call router,flow/write_def.tcl,$(ECO_LAYOUT_DIR)/write_final_def.log)
	$(call seal_and_fill,$(ECO_RESULTS)/6_final.gds,$(ECO_FINISH_DIR),$(ECO_GDS))
	$(call hash_files,$(STAMPS)/eco_final.outputs,$(ECO_GDS) $(ECO_DEF))
	touch $@

eco-final: $(STAMPS)/eco_final.done

# COMPARISONS WITH THE RELEASE

eco-masks: $(STAMPS)/eco_final.done $(STAMPS)/finish.done
	mkdir -p $(ECO_LAYOUT_DIR)
	$(ECO_PYTHON) flow/eco/mask_diff.py --threads $(NUM_CORES) $(FINISHED_GDS) $(ECO_GDS) \
	  2>&1 | tee $(ECO_LAYOUT_DIR)/mask_diff.txt

eco-rerouted: $(STAMPS)/eco_final.done
	mkdir -p $(ECO_LAYOUT_DIR)
	python3 flow/eco/rerouted_nets.py --release $(FINAL_DEF) --revision $(ECO_DEF) \
	  --spares $(ECO_SPARES_USED) --report $(ECO_LAYOUT_DIR)/rerouted_nets.txt
