# TEST PINS

# Scan shift: test_mode forces clock gates open and holds the resets inactive.
set_case_analysis 1 [get_ports test_mode]
# Scan shift: every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# CLOCKS

# The tester drives clk, c16i and sclk from one 20 MHz strobe, so the three pins carry one
# clock and no path crosses between clocks while the chains shift.
create_clock -name clk -period 50.0 [get_ports {clk c16i sclk}]
set_clock_uncertainty -setup 1.5 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

source constraints/common.sdc

# TESTER STROBES

set strobed_inputs [get_ports {sti[*] fpi mfi cs_n mosi test_mode scan_en}]
set_input_delay -clock clk -max 10.0 $strobed_inputs
set_input_delay -clock clk -min 0.0 $strobed_inputs
set_output_delay -clock clk -max 10.0 [all_outputs]
set_output_delay -clock clk -min 0.0 [all_outputs]

# FUNCTIONAL DATA INPUTS

# With scan_en high every scan flop captures its scan input, so nothing that arrives at a
# functional data pin is captured during shift. The kit's scan flops check hold at D whatever
# the scan enable, and between the three clock trees those checks would be false misses.
# Paths from the ports keep their hold check.
set functional_data_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ sg13g2_sdf*"] -filter "direction == input && name == D"]
set_false_path -hold -from [all_registers] -to $functional_data_pins
