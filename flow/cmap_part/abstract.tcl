foreach library $::env(CMAP_LIBS) {
  read_liberty $library
}
read_db $::env(CMAP_DB)

# the driving cell names the slow library, so the views are written without it
set abstract_view 1
set ::clock_tree_built 1
source $::env(CMAP_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -global_routing

if {$::env(CMAP_CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(CMAP_LEF)
}
write_timing_model -library_name cmap_part $::env(CMAP_LIB)
