# TEST MODE

# test_mode is tied low on a line card. The scan outputs and forced clock gates that it
# selects are timed in the shift mode of their own.
set_case_analysis 0 [get_ports test_mode]

# CLOCKS

create_clock -name clk -period 10.0 [get_ports clk]
set_clock_uncertainty -setup 0.3 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

create_clock -name c16i -period 61.035 [get_ports c16i]
set_clock_uncertainty -setup 1.5 [get_clocks c16i]
set_clock_uncertainty -hold 0.05 [get_clocks c16i]

create_clock -name sclk -period 50.0 [get_ports sclk]
set_clock_uncertainty -setup 1.5 [get_clocks sclk]
set_clock_uncertainty -hold 0.05 [get_clocks sclk]

source constraints/common.sdc

# STREAMS AND FRAME PULSES

set stream_inputs [get_ports {sti[*] fpi mfi}]
set_input_delay -clock c16i -max 30.0 $stream_inputs
set_input_delay -clock c16i -min 2.0 $stream_inputs

set stream_outputs [get_ports {sto[*] fpo}]
set_output_delay -clock c16i -max 49.035 $stream_outputs
set_output_delay -clock c16i -min 0.0 $stream_outputs

# c16o is c16i passed through the core, so its rising edge follows the rising edge of c16i and
# its falling edge the falling one. Each transition is held to the clock-to-out budget from its
# own edge, because the falling edge would otherwise be checked against the next rising one.
set forwarded_clock [get_ports c16o]
set_output_delay -clock c16i -max 49.035 -rise $forwarded_clock
set_output_delay -clock c16i -min 0.0 -rise $forwarded_clock
set_output_delay -clock c16i -clock_fall -max 49.035 -fall -add_delay $forwarded_clock
set_output_delay -clock c16i -clock_fall -min 0.0 -fall -add_delay $forwarded_clock

# SPI

set_input_delay -clock sclk -max 20.0 [get_ports {cs_n mosi}]
set_input_delay -clock sclk -min 0.0 [get_ports {cs_n mosi}]
set_output_delay -clock sclk -max 22.0 [get_ports miso]
set_output_delay -clock sclk -min 0.0 [get_ports miso]

# SCAN ENABLE

# scan_en is tied low on a line card. It is timed here against clk so that its buffer tree
# is built and the scan paths between flops get their hold repair in the same layout.
set_input_delay -clock clk -max 2.0 [get_ports scan_en]
set_input_delay -clock clk -min 0.0 [get_ports scan_en]

# CLOCK DOMAIN CROSSINGS

# Slot register and strobe toggle, FIFO read pointer and C16I busy flag enter clk through
# synchronizers or as data held still for a slot, so only the wire length is bounded.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks c16i] -to [get_clocks clk]
# Held or synchronized crossing data has no hold relation to the other clock.
set_false_path -hold -from [get_clocks c16i] -to [get_clocks clk]

# FIFO storage, the write pointer, stream enables and bit delays enter c16i through
# synchronizers or are held still while the c16i side reads them.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks c16i]
# Held or synchronized crossing data has no hold relation to the other clock.
set_false_path -hold -from [get_clocks clk] -to [get_clocks c16i]

# The SPI command and its toggle are held from the last SCLK edge until the clk side takes them.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks sclk] -to [get_clocks clk]
# Held or synchronized crossing data has no hold relation to the other clock.
set_false_path -hold -from [get_clocks sclk] -to [get_clocks clk]

# Register read data is held by the clk side from the address byte through the turnaround byte.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks sclk]
# Held or synchronized crossing data has no hold relation to the other clock.
set_false_path -hold -from [get_clocks clk] -to [get_clocks sclk]
