read_db $::env(CMAP_DB)
write_global_route_segments $::env(CMAP_SEGMENTS)
write_def $::env(CMAP_DEF)
