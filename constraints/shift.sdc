# TEST PINS

# Scan shift: test_mode forces clock gates open and holds the resets inactive.
set_case_analysis 1 [get_ports test_mode]
# Scan shift: every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# CLOCKS

# The tester drives clk, c16i and sclk from one 20 MHz strobe. Each pin keeps a clock of its
# own, so that every chain and its port registers are held to the arrival of their own tree.
# The three share one waveform, and paths between them are timed as synchronous.
create_clock -name clk -period 50.0 [get_ports clk]
set_clock_uncertainty -setup 0.3 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

create_clock -name c16i -period 50.0 [get_ports c16i]
set_clock_uncertainty -setup 1.5 [get_clocks c16i]
set_clock_uncertainty -hold 0.05 [get_clocks c16i]

create_clock -name sclk -period 50.0 [get_ports sclk]
set_clock_uncertainty -setup 1.5 [get_clocks sclk]
set_clock_uncertainty -hold 0.05 [get_clocks sclk]

source constraints/common.sdc

# CHAIN CLOCKS

# Chains are stitched by location, so the clock of chain n is found from the flop that drives
# its scan point, the buffer that passes the chain to sto[n].
foreach clock {clk c16i sclk} {
  foreach register [all_registers -clock $clock -cells] {
    set register_clock([get_full_name $register]) $clock
  }
}
foreach point [get_cells -hierarchical -filter "ref_name =~ sg13g2_buf*" *scan_point*] {
  regexp {g_scan_point\[([0-9]+)\]} [get_full_name $point] -> chain
  set cell $point
  for {set depth 0} {![info exists register_clock([get_full_name $cell])]} {incr depth} {
    if {$depth > 32} {
      error "no register of clk, c16i or sclk drives [get_full_name $point]"
    }
    set input [get_pins -of_objects $cell -filter "direction == input"]
    set driver [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output"]
    set cell [get_cells -of_objects $driver]
  }
  set chain_clock($chain) $register_clock([get_full_name $cell])
}

# TESTER STROBES

# Each scan input and scan output is strobed against the clock of its chain. The other streams
# and the frame pulses belong to c16i and the SPI pins to sclk. test_mode and scan_en are held
# by case analysis and are given to clk.
set strobed(clk) {test_mode scan_en}
set strobed(c16i) {fpi mfi}
set strobed(sclk) {cs_n mosi}
set observed(clk) {}
set observed(c16i) {c16o fpo}
set observed(sclk) {miso}
for {set stream 0} {$stream < 32} {incr stream} {
  set clock c16i
  if {[info exists chain_clock($stream)]} {
    set clock $chain_clock($stream)
  }
  lappend strobed($clock) "sti\[$stream\]"
  lappend observed($clock) "sto\[$stream\]"
}
foreach clock {clk c16i sclk} {
  set_input_delay -clock $clock -max 10.0 [get_ports $strobed($clock)]
  set_input_delay -clock $clock -min 0.0 [get_ports $strobed($clock)]
  if {[llength $observed($clock)]} {
    set_output_delay -clock $clock -max 10.0 [get_ports $observed($clock)]
    set_output_delay -clock $clock -min 0.0 [get_ports $observed($clock)]
  }
}

# FUNCTIONAL DATA INPUTS

# With scan_en high every scan flop captures its scan input, so nothing that arrives at a
# functional data pin is captured during shift. The kit's scan flops check hold at D whatever
# the scan enable, and between the three clock trees those checks would be false misses.
# Paths from the ports keep their hold check. The spare flops (spare_*) are left out because
# their SCE is tied low, so a spare flop that a layout revision connects loads D in shift and
# its hold must be met. make measure-shift-false-paths proves that the case analysis holds SCE
# at 1 on every flop and clock gate that this and the next exception name.
set functional_data_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ sg13g2_sdf* && full_name !~ spare_*"] -filter "direction == input && name == D"]
set_false_path -hold -from [all_registers] -to $functional_data_pins

# CLOCK GATE ENABLES

# test_mode holds every clock gate open through its test enable, so the latched enable has no
# effect on any clock during shift. Its hold check between the three trees would be a false miss.
set gate_enable_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ sg13g2_slgcp*"] -filter "direction == input && name == GATE"]
set_false_path -hold -from [all_registers] -to $gate_enable_pins
