# BOARD AND PAD ELECTRICAL

set_load 10.0 [all_outputs]
set_input_transition 1.0 [get_ports {sti[*] fpi mfi rst_n cs_n mosi test_mode scan_en ode}]
set_input_transition 0.5 [get_ports {clk c16i sclk}]

# DERATES

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# ASYNCHRONOUS INPUTS

# rst_n asserts with no clock and is released through one reset synchronizer per domain,
# so it carries no input delay and only its wire to the synchronizers is bounded.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports rst_n]
# Removal of the raw reset is settled by the synchronizers, not by the pin's timing.
set_false_path -hold -from [get_ports rst_n]

# ode drives the tristate pad enables with no clock. The bound ends at the pads' enable pins,
# because a bound to the stream ports would have their output delay taken from it. The probe
# keeps the enable-flop-to-port paths through the same pins timed against the clock-to-out.
set ode_enable_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ sg13g2_IOPadTriOut*"] -filter "direction == input && name == c2p_en"]
set_max_delay 10.0 -ignore_clock_latency -probe -from [get_ports ode] -to $ode_enable_pins
# ode has no clock, so a hold check on its path to the pad enables would mean nothing.
set_false_path -hold -from [get_ports ode]
