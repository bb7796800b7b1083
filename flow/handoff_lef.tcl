read_db $::env(HANDOFF_ODB)
write_abstract_lef $::env(HANDOFF_LEF)
