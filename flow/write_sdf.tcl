# LIBRARIES BY CORNER

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}

# LAYOUT AND CONSTRAINTS

read_db $::env(LAYOUT_DB)
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

# PARASITICS

# The kit's rules hold one model, so one extraction serves both corners.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(LAYOUT_SPEF)
read_spef $::env(LAYOUT_SPEF)

# TIMING AT THE SIMULATED PERIOD

foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -format end -group_path_count 1 -digits 3
  report_checks -path_delay min -corner $corner -format end -group_path_count 1 -digits 3
  report_clock_latency -corner $corner -digits 3
}

# DELAYS

write_sdf -corner slow -digits 4 $::env(SDF_SLOW)
write_sdf -corner fast -digits 4 $::env(SDF_FAST)
