foreach lib $::env(REPORT_LIBS) {
  read_liberty $lib
}
if {[info exists ::env(LAYOUT_DEF)]} {
  foreach lef $::env(REPORT_LEFS) {
    read_lef $lef
  }
  read_def $::env(LAYOUT_DEF)
} else {
  read_db $::env(LAYOUT_DB)
}

# Port budgets follow the tree once it is built.
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
  set ::clock_tree_built 1
}
read_sdc $::env(LAYOUT_SDC)
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
  set_propagated_clock [all_clocks]
}
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
if {[info exists ::env(LAYOUT_SPEF)]} {
  read_spef $::env(LAYOUT_SPEF)
} else {
  estimate_parasitics -placement
}

# SUMMARY

report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3

# CLOCK TREES

report_clock_skew -digits 3
report_clock_min_period

# WORST PATHS

foreach group [list clk c16i sclk] {
  report_checks -path_delay max -to [all_registers -clock $group] -group_path_count 1 -digits 3 -fields {slew cap fanout}
}
report_checks -path_delay max -to [all_outputs] -digits 3
report_checks -path_delay max -group_path_count 10 -format end -digits 3
report_checks -path_delay min -group_path_count 10 -format end -digits 3

# FORWARDED CLOCK

report_checks -path_delay min_max -to [get_ports c16o] -digits 3
report_checks -path_delay max -rise_to [get_ports c16o] -digits 3
report_checks -path_delay max -fall_to [get_ports c16o] -digits 3
