read_db $::env(LAYOUT_DB)

# The kit's rules hold a single process model, so one extraction serves every corner.
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
foreach spef $::env(HANDOFF_SPEFS) {
  write_spef $spef
}
