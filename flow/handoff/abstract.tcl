read_db $::env(LAYOUT_DB)
write_abstract_lef $::env(HANDOFF_LEF)
