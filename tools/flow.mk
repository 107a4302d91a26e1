SYNTHESIS ?= gatesyn
ROUTER ?= /usr/local/bin/laypnr
EQUIVALENCE ?= eqcheck
export OPENROAD_EXE := $(ROUTER)

SYNTH_DIR ?= build/synth
SYNTH_NETLIST ?= $(SYNTH_DIR)/brookite.v
SYNTHESIS_SCRIPT := tools/synth.tcl

# SYNTHESIS

# $(1): RTL files
define synthesize
	mkdir -p $(SYNTH_DIR)/reports
	rm -rf $(SYNTH_DIR)/stages
	$(SYNTHESIS) --run-record $(SYNTH_DIR)/reports/run.json $(SYNTHESIS_SCRIPT) \
	  $(SYNTH_NETLIST) $(SYNTH_DIR)/stages $(SYNTH_DIR)/reports $(1) \
	  2>&1 | tee $(SYNTH_DIR)/synth.log
endef

# ROUTER SESSIONS

# $(1): script, $(2): log
define router
	$(ROUTER) -exit -no_splash $(1) 2>&1 | tee $(2)
endef

# EQUIVALENCE

# The layout is proved in two steps: the synthesized netlist against the RTL, then the
# layout's netlist against the synthesized one. Scan is held off as in functional use. In the
# second step the input pads are plain buffers, because the checker treats a pad from its
# Liberty as a box and the held test pins would then not reach the scan logic behind it.
# The checker refuses paths through links and inputs in its own folder, so it runs in the
# resolved folder with its inputs one level down.
EQUIVALENCE_DIR = build/equivalence
SLOW_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib

# $(1): layout database, $(2): RTL files
define equivalence
	rm -rf $(EQUIVALENCE_DIR)
	mkdir -p $(EQUIVALENCE_DIR)/inputs
	LAYOUT_DB=$(1) LAYOUT_NETLIST=$(EQUIVALENCE_DIR)/inputs/layout.v \
	  $(ROUTER) -exit -no_splash flow/write_netlist.tcl > $(EQUIVALENCE_DIR)/write_netlist.log 2>&1
	$(SYNTHESIS) ref --top brookite $(addprefix --lib ,$(SLOW_LIBS)) \
	  --findings $(EQUIVALENCE_DIR)/inputs/reference.findings -o $(EQUIVALENCE_DIR)/inputs/reference.v $(2)
	cp $(SYNTH_NETLIST) $(EQUIVALENCE_DIR)/inputs/synth.v
	cp -r $(SYNTH_DIR)/stages $(EQUIVALENCE_DIR)/inputs/stages
	cp $(word 1,$(SLOW_LIBS)) $(EQUIVALENCE_DIR)/inputs/cells.lib
	cp $(word 2,$(SLOW_LIBS)) $(EQUIVALENCE_DIR)/inputs/pads.lib
	cp $(word 3,$(SLOW_LIBS)) $(EQUIVALENCE_DIR)/inputs/data_bank.lib
	cp $(word 4,$(SLOW_LIBS)) $(EQUIVALENCE_DIR)/inputs/connection_macro.lib
	awk '/^[ \t]*cell \("?sg13g2_IOPadIn"?\)/ {skip = 1; depth = 0} \
	  skip {opened = gsub(/\{/, "{"); closed = gsub(/\}/, "}"); depth += opened - closed; \
	        if (depth == 0 && (opened || closed)) skip = 0; next} {print}' \
	  $(word 2,$(SLOW_LIBS)) > $(EQUIVALENCE_DIR)/inputs/output_pads.lib
	cp tools/equivalence_input_pad.v $(EQUIVALENCE_DIR)/inputs/input_pad.v
	cp tools/equivalence_rtl.yaml tools/equivalence_layout.yaml $(EQUIVALENCE_DIR)/
	cd $$(realpath $(EQUIVALENCE_DIR)) && $(EQUIVALENCE) --config equivalence_rtl.yaml
	cd $$(realpath $(EQUIVALENCE_DIR)) && $(EQUIVALENCE) --config equivalence_layout.yaml
endef
