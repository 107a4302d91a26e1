# HAND-OFF VIEWS

# The views are those of the third metal-only revision, release 1.5.
HANDOFF ?= build/handoff
HANDOFF_LOGS = $(HANDOFF)/logs
HANDOFF_DB = $(ECO3_RESULTS)/6_final.odb
HANDOFF_GDS = $(ECO3_GDS)
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_SPEFS = $(HANDOFF_CORNERS:%=$(HANDOFF)/brookite_%.spef)
HANDOFF_VIEWS = $(HANDOFF)/brookite.gds $(HANDOFF)/brookite.lef $(HANDOFF)/brookite.v \
  $(HANDOFF)/brookite_supplies.v $(HANDOFF_CORNERS:%=$(HANDOFF)/brookite_%.lib) $(HANDOFF_SPEFS) \
  $(MODES:%=$(HANDOFF)/brookite_%.sdc)
HANDOFF_INPUTS = $(HANDOFF_DB) $(HANDOFF_GDS) $(wildcard constraints/*.sdc) $(wildcard flow/handoff/*.tcl) \
  flow/handoff.mk tools/flow.mk
EXTRACTION_RULES = $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
HANDOFF_CHECK = status=0; for view in $(HANDOFF_VIEWS); do \
  [ -s $$view ] || { echo "$$view is missing or empty"; status=1; }; done; exit $$status

# Each corner is written in a session of its own, because with several corners loaded the
# fast model took the slow corner's minimum clock periods. The kit's Liberty is read as the
# measurements read it.
# $(1): corner
define handoff_timing_model
	LAYOUT_DB=$(HANDOFF_DB) LAYOUT_LIBS="$(call measure_libs,$(1))" LAYOUT_SDC=constraints/func.sdc \
	  LAYOUT_SPEF=$(HANDOFF)/brookite_$(1).spef HANDOFF_CORNER=$(1) HANDOFF_LIB=$(HANDOFF)/brookite_$(1).lib \
	  $(call router,flow/handoff/timing_model.tcl,$(HANDOFF_LOGS)/timing_model_$(1).log)

endef

# $(1): mode
define handoff_constraints
	LAYOUT_DB=$(HANDOFF_DB) LAYOUT_LIBS="$(call measure_libs,slow_1p08V_125C)" LAYOUT_SDC=constraints/$(1).sdc \
	  HANDOFF_SDC=$(HANDOFF)/brookite_$(1).sdc \
	  $(call router,flow/handoff/constraints.tcl,$(HANDOFF_LOGS)/constraints_$(1).log)

endef

.PHONY: handoff
handoff: $(HANDOFF)/handoff.done
	@$(HANDOFF_CHECK)

$(HANDOFF)/handoff.inputs: $(STAMPS)/eco3_final.done FORCE
	@mkdir -p $(HANDOFF)
	@$(call hash_files,$@,$(HANDOFF_INPUTS))

# A driving cell would be counted into every arc of the timing models, so the constraints
# must set input transitions only.
$(HANDOFF)/handoff.done: $(HANDOFF)/handoff.inputs
	rm -rf $@ $(HANDOFF_VIEWS) $(HANDOFF_LOGS)
	mkdir -p $(HANDOFF_LOGS)
	cp $(HANDOFF_GDS) $(HANDOFF)/brookite.gds
	LAYOUT_DB=$(HANDOFF_DB) HANDOFF_LEF=$(HANDOFF)/brookite.lef \
	  $(call router,flow/handoff/abstract.tcl,$(HANDOFF_LOGS)/abstract.log)
	LAYOUT_DB=$(HANDOFF_DB) HANDOFF_NETLIST=$(HANDOFF)/brookite.v HANDOFF_SUPPLY_NETLIST=$(HANDOFF)/brookite_supplies.v \
	  $(call router,flow/handoff/netlist.tcl,$(HANDOFF_LOGS)/netlist.log)
	LAYOUT_DB=$(HANDOFF_DB) EXTRACTION_RULES=$(EXTRACTION_RULES) HANDOFF_SPEFS="$(HANDOFF_SPEFS)" \
	  $(call router,flow/handoff/parasitics.tcl,$(HANDOFF_LOGS)/parasitics.log)
	if grep -n set_driving_cell constraints/*.sdc; then echo "timing models need constraints without a driving cell"; exit 1; fi
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_timing_model,$(corner)))
	$(foreach mode,$(MODES),$(call handoff_constraints,$(mode)))
	@$(HANDOFF_CHECK)
	touch $@
