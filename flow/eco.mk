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
