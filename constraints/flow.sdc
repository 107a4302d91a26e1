source constraints/brookite.sdc

# TESTER HOLD

# In shift the tester drives every input with no hold time after its strobe, where the
# functional budget grants 2 ns. The layout is held to the shorter one, so that one repair
# serves both modes.
set_input_delay -clock c16i -min 0.0 [get_ports {sti[*] fpi mfi}]

# SCAN INPUTS

# The layout is timed with scan_en free, so that the paths between scan flops get their hold
# repair. Scan data enters from the stream pins only in shift, so those pins are also held to
# a hold check against each clock that a chain runs on. Their setup is timed in shift only,
# and the kit's scan flops check the scan input whatever the scan enable.
set scan_inputs [get_ports {sti[0] sti[1] sti[2] sti[3] sti[4] sti[5] sti[6] sti[7]}]
set_input_delay -clock clk -min 0.0 -add_delay $scan_inputs
set_input_delay -clock sclk -min 0.0 -add_delay $scan_inputs
set scan_data_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ sg13g2_sdf*"] -filter "direction == input && name == SCD"]
if {[llength $scan_data_pins]} {
  set_false_path -setup -from $scan_inputs -to $scan_data_pins
}
