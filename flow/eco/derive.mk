# CONE DERIVATION

# The patched netlist is compared with the release netlist, and each changed cone is rewritten on
# nets of the release layout and mapped onto the spare kinds. Every step is proved, and an
# undecided compare point fails the target.
ECO_DERIVE_DIR := $(ECO_DIR)/derive
ECO_RELEASE_NETLIST ?= $(SYNTH_NETLIST)
ECO_LAYOUT_NETLIST := $(RESULTS)/6_final.v
ECO_CELL_LIBRARY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
ECO_BOX_LIBRARIES := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib
ECO_DERIVE_SCRIPTS := flow/eco/derive_patch.py flow/eco/derive.mk $(ECO_MAP_INPUTS)
ECO_DERIVE_ARGUMENTS = --release $(ECO_RELEASE_NETLIST) --revised $(ECO_SYNTH_DIR)/brookite.v \
  --layout $(ECO_LAYOUT_NETLIST) --liberty $(ECO_CELL_LIBRARY) $(addprefix --box-liberty ,$(ECO_BOX_LIBRARIES)) \
  --map-command "$(ECO_MAP)" --work $(ECO_DERIVE_DIR)

.PHONY: eco-derive eco-verify-patch

$(STAMPS)/eco_derive.inputs: $(STAMPS)/eco_synth.done $(STAMPS)/final.done FORCE
	@$(call hash_files,$@,$(STAMPS)/eco_synth.outputs $(ECO_RELEASE_NETLIST) $(ECO_LAYOUT_NETLIST) \
	  $(ECO_CELL_LIBRARY) $(ECO_BOX_LIBRARIES) $(ECO_DERIVE_SCRIPTS))

$(STAMPS)/eco_derive.done: $(STAMPS)/eco_derive.inputs
	rm -rf $(ECO_DERIVE_DIR)
	mkdir -p $(ECO_DERIVE_DIR)
	python3 flow/eco/derive_patch.py $(ECO_DERIVE_ARGUMENTS) 2>&1 | tee $(ECO_DERIVE_DIR)/derive.log
	$(call hash_files,$(STAMPS)/eco_derive.outputs,$(ECO_DERIVE_DIR)/patch.json)
	touch $@

eco-derive: $(STAMPS)/eco_derive.done

# Proves a patch description again, for example one edited by hand.
ECO_PATCH ?= $(ECO_DERIVE_DIR)/patch.json
eco-verify-patch: $(STAMPS)/eco_synth.done
	python3 flow/eco/derive_patch.py $(ECO_DERIVE_ARGUMENTS) --verify $(ECO_PATCH)
