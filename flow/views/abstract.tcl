read_db $::env(CMAP_DB)
write_abstract_lef -bloat_occupied_layers $::env(CMAP_LEF)
