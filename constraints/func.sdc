# SCAN ENABLE

# Functional mode: the scan enable is tied low on a line card.
set_case_analysis 0 [get_ports scan_en]

source constraints/brookite.sdc

# SCAN INPUTS

# With scan_en held low no scan flop captures its scan input, and the kit's scan flops check
# it whatever the scan enable, so those checks are taken out here and timed in shift.
set scan_flops [get_cells -hierarchical -filter "ref_name =~ sg13g2_sdf*"]
if {[llength $scan_flops]} {
  set_disable_timing -from CLK -to SCD $scan_flops
}
