read_db $::env(HANDOFF_INPUT)/final.odb
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
