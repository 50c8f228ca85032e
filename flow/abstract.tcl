set stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "final"}]
read_db $::env(OUT_DIR)/$stage.odb
write_abstract_lef -bloat_occupied_layers $::env(OUT_DIR)/$::env(TOP).lef
