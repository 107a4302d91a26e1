include = "signoff/brookite_eco1.limits.toml"
design = "eco3/design.json"

# The density deck and the kit's extra rules on the filled 3 mm die take over their default time
patience = 6

[files]
synth = "build/eco3/synth/brookite.v"
def = "build/flow/brookite_eco3_final.def"
gds = "build/flow/brookite_eco3.gds"

# FROZEN LAYOUT

# Release 1.4 is the start. Its base layers, cells and places, pins, outline and clock tree stay, and
# so do the grid's top layers. The new logic is made by rewiring spare cells on the lower metals.
[frozen]
start = "build/flow/brookite_eco2_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["TopMetal1", "TopVia1", "TopMetal2", "TopVia2"]
# The four flops below move to or join gated clock nets of the CLK and C16I trees. Their cells,
# places and every other sink stay.
except = ["spare_c26_flop_1", "spare_c27_flop_0", "spare_c28_flop_0", "spare_c28_flop_1"]
reason = "the frame timer's armed flop moves from the C16I leaf net of count[0] to a leaf net of the slot clock gate, the two stages of the applied-toggle synchronizer move from the free CLK root net to a leaf net of the register file clock gate, and the new request reset flop is a spare flop on another leaf net of that gate; no cell is added"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# PLATFORM

# The kit's lists lack the pad ring, so they are given whole with the I/O cells and bond pad.
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]
gds = ["$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds", "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds", "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"]
netlist = ["$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_stdcell.cdl", "$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_io.cdl"]

# CORNERS

# The pad ring is timed with the pads' own Liberty at the matching core voltage.
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# MACROS

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

# PADS

[[timing.macro_pin]]
name = ["u_pad_e_sto*.u_cell/pad", "u_pad_s_sto*.u_cell/pad", "u_pad_s_c16o.u_cell/pad", "u_pad_s_fpo.u_cell/pad", "u_pad_s_miso.u_cell/pad"]
reason = "the tristate pad lists a max_capacitance of 2.2 pF, under the 10 pF board load, while its delay tables reach 10 pF"

# CROSSINGS

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_frame_timer.slot_toggle"]
reason = "slot strobe toggle from c16i into the receive writer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_rx_slot.g_lane[*].lane_q", "u_core.u_frame_timer.slot_number", "u_core.u_frame_timer.slot_frame", "u_core.u_frame_timer.slot_multiframe"]
reason = "slot register lanes and slot fields, held for a slot and taken by the receive writer after the strobe toggle is synchronized"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_registers.enable_toggle"]
reason = "stream enable toggle from clk into the frame timer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_registers.rx_enable", "u_core.u_registers.tx_enable"]
reason = "applied stream enables, held until the next frame start after their toggle is synchronized"

[[crossing]]
scheme = "static"
from = ["u_core.u_registers.bit_delay"]
reason = "a bit delay changes only while its stream is disabled, and the specification refuses a write otherwise"

[[crossing]]
scheme = "other"
from = ["u_core.g_tx_fifo*"]
reason = "FIFO words are written one slot before the c16i side reads them at its own pointer, by the frame schedule"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_frame_timer.toggle_seen"]
reason = "applied enable toggle from c16i back into clk, so the register file holds a new change until the last one is applied"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_frame_timer.c16i_busy"]
reason = "C16I busy flag into the register file for the BIST start check"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_fifo_pointer.write_pointer"]
reason = "shared FIFO write pointer, a Johnson count that changes one bit per step, through two c16i flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi_slave.read_toggle", "u_core.u_spi_slave.write_toggle"]
reason = "SPI command toggles from sclk into the bridge"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_slave.write_data", "u_core.u_spi_slave.write_address", "u_core.u_spi_slave.read_address"]
reason = "SPI command held from its last bit until the bridge takes it on the synchronized toggle"

[[crossing]]
scheme = "other"
from = ["u_core.u_spi_bridge.read_data"]
reason = "register read data, held by the clk side from the address byte through the turnaround byte"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "an outside pin, released through one reset synchronizer per clock"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode holds every reset synchronizer output inactive during shift"

# SCAN

[[inserted]]
hold = { scan_en = 0 }
ports = ["sto[0]", "sto[1]", "sto[2]", "sto[3]", "sto[4]", "sto[5]", "sto[6]", "sto[7]"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and the chains stitched after global placement"

# POWER

# One feed point for each core supply pad, on the strap that joins the pad's core rail to the
# core ring, in the gap between the ring and the pad. A strap wider than the kit allows without
# slits is drawn as two pieces 10 um apart, and the point sits on the first piece. VSS straps
# run on TopMetal1 on the north and south sides, where they pass under the VDD ring.
# Power and drop are taken over the workload's full-load window, as the drop limit is stated
# at full-load power.
[power]
mode = "func"
from_ns = "full_load_start_ns"
to_ns = "full_load_end_ns"
sources.VDD = [["TopMetal2", 334.0, 1460.0], ["TopMetal2", 1510.0, 2717.0], ["TopMetal2", 2716.0, 1460.0], ["TopMetal2", 1317.0, 335.0]]
sources.VSS = [["TopMetal2", 334.0, 1560.0], ["TopMetal1", 1628.0, 2717.0], ["TopMetal2", 2716.0, 1560.0], ["TopMetal1", 1441.0, 335.0]]

# DECKS

# The kit's extra rules run too, although a release of over 10,000 cells may leave them out. On
# the release 1.0 layout they took 34 minutes on one core, in a DRC check of 2,424 s.
[decks]
extra_rules = true
