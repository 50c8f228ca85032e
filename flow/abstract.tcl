read_db $::env(OUT_DIR)/place.odb
write_abstract_lef -bloat_occupied_layers $::env(OUT_DIR)/$::env(TOP).lef
