source constraints/brookite.sdc

# INPUT HOLD

# In shift the tester drives every input with no hold time after its strobe, where the
# functional budget grants 2 ns. The layout is held to the shorter one, so that one repair
# serves both modes. On top of that every timed input is held 0.4 ns early, because the
# placement estimate gives the long wires from the pads into the core about twice their
# extracted load. The slow edge it predicts at the first hold buffer made that buffer look
# 0.35 ns slower at the fast corner than it is.
set input_hold_margin 0.4
set_input_delay -clock c16i -min -$input_hold_margin [get_ports {sti[*] fpi mfi}]
set_input_delay -clock sclk -min -$input_hold_margin [get_ports {cs_n mosi}]

# SCAN INPUTS

# The layout is timed with scan_en free, so that the paths between scan flops get their hold
# repair. Scan data enters from the stream pins only in shift, so those pins are also held to
# a hold check against each clock that a chain runs on. Their setup is timed in shift only,
# and the kit's scan flops check the scan input whatever the scan enable.
set scan_inputs [get_ports {sti[0] sti[1] sti[2] sti[3] sti[4] sti[5] sti[6] sti[7]}]
set_input_delay -clock clk -min -$input_hold_margin -add_delay $scan_inputs
set_input_delay -clock sclk -min -$input_hold_margin -add_delay $scan_inputs
set scan_data_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ sg13g2_sdf*"] -filter "direction == input && name == SCD"]
if {[llength $scan_data_pins]} {
  set_false_path -setup -from $scan_inputs -to $scan_data_pins
}

# SCAN ENABLE HOLD

# scan_en is held constant by case analysis in func, shift and bist, so no mode that is signed
# off times a transition of it. It is timed against clk here only to have its buffer tree built,
# and its hold check would put delay cells into that tree for nothing.
set_false_path -hold -from [get_ports scan_en]

# SRAM HOLD MARGIN

# The SRAM input paths read up to 0.15 ns shorter after extraction than in the repair's estimate,
# so the SRAM clock pins carry 0.15 ns more hold uncertainty than the clocks' own. Paths between
# registers keep the flow's small margin, and the routed repair settles them on extracted wires.
set sram_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] -filter "name =~ *_CLK"]
set_clock_uncertainty -hold 0.2 $sram_clock_pins

# SPI ENABLE PATH

# cs_n to the miso pad enable leaves 6.5 ns after the 20 ns input and 22 ns output delays, of
# which the two pads take 5.9 ns. The layout is held 0.2 ns tighter, so that repair keeps the
# inverter between them small and beside the south pads.
set_output_delay -clock sclk -max 22.2 [get_ports miso]
