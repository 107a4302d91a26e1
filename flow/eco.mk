# METAL-ONLY REVISION

# The release RTL, testbench and model stay frozen. The revision's changes are patches that are
# applied to copies under the build folder, and the revision is synthesized from those copies with
# the release synthesis script.
ECO_NAME := brookite_eco1
ECO_DIR ?= build/eco
ECO_SOURCES := $(ECO_DIR)/src
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SOURCE_INPUTS := $(RTL) tb/brookite_tb.sv $(sort $(wildcard model/*.py)) tests/make_crosscheck.py $(ECO_PATCHES)

.PHONY: eco-sources eco-synth

$(STAMPS)/eco_sources.inputs: FORCE
	@$(call hash_files,$@,$(ECO_SOURCE_INPUTS))

# A patch that does not apply exactly fails the step.
$(STAMPS)/eco_sources.done: $(STAMPS)/eco_sources.inputs
	rm -rf $(ECO_SOURCES)
	mkdir -p $(ECO_SOURCES)/tests
	cp -r rtl tb model $(ECO_SOURCES)/
	cp tests/make_crosscheck.py $(ECO_SOURCES)/tests/
	for patch in $(ECO_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -p1 --batch --forward --no-backup-if-mismatch -d $(ECO_SOURCES) < $$patch || exit 1; \
	done
	! find $(ECO_SOURCES) -name '*.rej' | grep .
	$(call hash_files,$(STAMPS)/eco_sources.outputs,$$(find $(ECO_SOURCES) -type f | sort))
	touch $@

eco-sources: $(STAMPS)/eco_sources.done

$(STAMPS)/eco_synth.inputs: $(STAMPS)/eco_sources.done FORCE
	@$(call hash_files,$@,$(STAMPS)/eco_sources.outputs $(SYNTHESIS_SCRIPT) $(FLOW_SDC) tools/flow.mk)

$(STAMPS)/eco_synth.done: $(STAMPS)/eco_synth.inputs
	$(MAKE) --no-print-directory eco-synthesize SYNTH_DIR=$(ECO_SYNTH_DIR)
	$(call hash_files,$(STAMPS)/eco_synth.outputs,$(ECO_SYNTH_DIR)/brookite.v)
	touch $@

eco-synth: $(STAMPS)/eco_synth.done

.PHONY: eco-synthesize
eco-synthesize:
	$(call synthesize,$(sort $(wildcard $(ECO_SOURCES)/rtl/*.sv)))

# LAYOUT AND SIGN-OFF OF THE REVISION

ECO_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/brookite/eco1
ECO_SIGNOFF := build/signoff/$(ECO_NAME)
ECO_SPARES_USED := $(ECO_DIR)/layout/spares_used.txt

include flow/eco/derive.mk
include flow/eco/layout.mk

.PHONY: signoff-eco1 own-checks-eco1 check-spares-eco1

signoff-eco1: eco-final
	status=0; signoff run signoff/$(ECO_NAME).toml -j 4 $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k --no-print-directory own-checks-eco1 || status=1; \
	exit $$status

# The spares that the change wired in are checked as used, and all others as still tied.
check-spares-eco1:
	mkdir -p $(FLOW_WORK)/checks
	status=0; for stage in 6_1_fill 6_final; do \
	  log=$(FLOW_WORK)/checks/spares_eco1_$$stage.log; \
	  LAYOUT_DB=$(ECO_RESULTS)/$$stage.odb SPARE_REPORT=$(SPARE_REPORT) SPARE_USED=$(ECO_SPARES_USED) \
	    $(ROUTER) -exit -no_splash flow/check_spares.tcl > $$log 2>&1 || status=1; \
	  grep -h '^check_spares:' $$log | sed "s|^|eco1 $$stage |" || { tail -5 $$log; status=1; }; \
	done; \
	exit $$status

# The project's own checks on the revision's layout, with the release's power beside it
ECO_OWN_CHECKS := eco-masks eco-rerouted eco-model-test eco-mutants scan-shift reset-sim measure measure-eco-net-slack \
  check-spares-eco1 bist-gate pinout-check
own-checks-eco1:
	$(MAKE) -k --no-print-directory $(ECO_OWN_CHECKS) \
	  SCAN_NETLIST=$(ECO_RESULTS)/6_final.v RESET_NETLIST=$(ECO_RESULTS)/6_final.v \
	  RESET_RTL="$(sort $(wildcard $(ECO_SOURCES)/rtl/*.sv))" CHECKS_DIR=build/checks/eco1 \
	  SPARE_USED=$(ECO_SPARES_USED) \
	  MEASURE_SIGNOFF=$(ECO_SIGNOFF) MEASURE_GDS=build/flow/brookite_eco1.gds MEASURE_DIR=build/measure/eco1 \
	  MEASURE_CONFIG=signoff/$(ECO_NAME).toml MEASURE_IR_CONFIG=signoff/$(ECO_NAME).toml \
	  MEASURE_DESIGN_JSON=eco/design.json \
	  MEASURE_POWER_BEFORE="build/measure/power build/signoff/brookite/layout/final.v build/signoff/brookite/parasitics" \
	  BIST_DIR=build/bist/eco1 BIST_NETLIST=$(ECO_RESULTS)/6_final.v BIST_LAYOUT_DB=$(ECO_RESULTS)/6_final.odb \
	  BIST_ID=29969

# CONTINUOUS INTEGRATION

# The patches must apply, and the revision's testbench must pass on its RTL.
.PHONY: eco-test
eco-test: $(STAMPS)/eco_sources.done
	signoff run signoff/$(ECO_NAME).toml -j 4 --only lock,design,bench --out build/signoff/$(ECO_NAME).ci

# SLACK ON THE NETS OF THE CHANGE
ECO_NETS := $(ECO_DIR)/layout/eco_nets.txt
.PHONY: measure-eco-net-slack
measure-eco-net-slack:
	@mkdir -p $(MEASURE_DIR); status=0; \
	$(foreach mode,$(MEASURE_MODES),$(foreach corner,$(MEASURE_CORNERS),\
		$(call measure_run,eco_net_slack,$(MEASURE_DIR)/eco_net_slack.$(mode).$(corner).log,\
		MEASURE_MODE=$(mode) MEASURE_CORNER=$(corner) MEASURE_DB=$(MEASURE_DB) \
		MEASURE_SPEF=$(MEASURE_PARASITICS)/$(corner).spef MEASURE_SDC=$(MEASURE_CONSTRAINTS)/$(mode).sdc \
		MEASURE_LIBS="$(call measure_libs,$(corner))" MEASURE_ECO_NETS=$(ECO_NETS) MEASURE_SCAN_MODES=shift \
		$(MEASURE_OPENROAD) -exit -no_init -no_splash scripts/measure/eco_net_slack.tcl))) \
	exit $$status
