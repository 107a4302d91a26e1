export DESIGN_NAME = brookite
export DESIGN_NICKNAME = brookite
export PLATFORM = ihp-sg13g2

export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(PROJECT_DIR)/tools/flow.mk

# SYNTHESIS

export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/$(SYNTH_NETLIST)
export SDC_FILE = $(PROJECT_DIR)/constraints/flow.sdc
export BROOKITE_SDC = $(SDC_FILE)
export REMOVE_ABC_BUFFERS = 1
export DONT_BUFFER_PORTS = 1

# LIBRARIES

SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
DATA_BANK = RM_IHPSG13_2P_1024x32_c2_bm_bist
CONNECTION_MACRO = RM_IHPSG13_1P_1024x64_c2_bm_bist

export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(DATA_BANK).lef \
                         $(SRAM_DIR)/lef/$(CONNECTION_MACRO).lef
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(DATA_BANK)_slow_1p08V_125C.lib \
                              $(SRAM_DIR)/lib/$(CONNECTION_MACRO)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(DATA_BANK)_fast_1p32V_m55C.lib \
                              $(SRAM_DIR)/lib/$(CONNECTION_MACRO)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(DATA_BANK)_typ_1p20V_25C.lib \
                             $(SRAM_DIR)/lib/$(CONNECTION_MACRO)_typ_1p20V_25C.lib
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(DATA_BANK).gds \
                        $(SRAM_DIR)/gds/$(CONNECTION_MACRO).gds

export CORNERS = slow fast

# Pads never serve as buffers, and the clock gates are the ones the RTL instantiates.
export DONT_USE_CELLS = sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2

# FLOORPLAN

# Core for the macros and the synthesized cells at 52% or less, with the pad ring around it.
export DIE_AREA = 0 0 3050 3050
export CORE_AREA = 380.16 381.78 2669.76 2672.46

export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/pad_ring.tcl
export MAKE_TRACKS = $(PROJECT_DIR)/flow/tracks.tcl
export FASTROUTE_TCL = $(PROJECT_DIR)/flow/routing_layers.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/macro_place.tcl
export MACRO_PLACE_HALO = 0 0
export TAPCELL_TCL = $(PROJECT_DIR)/flow/rows.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/power_grid.tcl
export POST_PDN_TCL = $(PROJECT_DIR)/flow/pad_straps.tcl
export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/pre_floorplan.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/post_floorplan.tcl

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# PLACEMENT

# The pin registers, the read logic and the hold cells crowd the macro channels, so cells are
# spread at half density.
export PLACE_DENSITY = 0.50
# Repair keeps a margin on slew and load, since extraction at the slow corner reads more
# capacitance than the placement estimate, up to 45% more on the long nets from the macro pin
# registers.
export CAP_MARGIN = 40
export SLEW_MARGIN = 20
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
# The placer's own estimate reads about 0.83 of its target where the router runs out of tracks.
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.75
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/pre_global_place.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/post_global_place.tcl

# CLOCK TREE

# The gates and free registers on each clock pad are gathered near their centroid first, so
# the free tree is one trunk and a small block. Without the 16x cells and inverters the tree
# builder balances with small buffers, and -max_skew keeps it from trading skew for them. A
# buffer distance is left to the builder, because 100 um gave a tree twice as deep. The 8x
# cell drives the trunk from the pad alone: in the hub the builder had used it for the chain
# that balances the gates, which runs at every load (runs/power_recovery.rst). After the tree,
# flow/clock_root.tcl moves that balancing delay behind the gates.
export CTS_CLUSTER_SIZE = 8
export CTS_ARGS = -sink_clustering_size $(CTS_CLUSTER_SIZE) -max_skew 0.3 -root_buf sg13g2_buf_8 \
  -buf_list {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/clock_gates.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_DIR)/flow/post_cts.tcl
# A small hold margin everywhere. The SRAM inputs, whose paths read up to 0.15 ns shorter after
# extraction, get theirs from the flow constraints, and the routed repair works on extracted wires.
export HOLD_SLACK_MARGIN = 0.05
export TNS_END_PERCENT = 100

# ROUTING AND FINISH

# The wider fill cells carry dummy Activ and GatPoly, which the rows need for the kit's density
# rules, since the fill added to the GDS stays outside every cell.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export SKIP_REPORT_METRICS = 1
