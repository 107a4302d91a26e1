foreach lib $::env(LAYOUT_LIBS) {
  read_liberty $lib
}
read_db $::env(LAYOUT_DB)

# The layout is routed, so the clocks propagate through their trees.
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
write_sdc $::env(HANDOFF_SDC)
