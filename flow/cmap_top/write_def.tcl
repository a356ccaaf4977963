read_db $::env(CMAP_DB)
write_def $::env(CMAP_DEF)
