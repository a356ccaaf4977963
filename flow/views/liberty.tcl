foreach library $::env(CMAP_LIBS) {
  read_liberty $library
}
read_db $::env(CMAP_DB)

# The level's SDC drives every input from a buffer of the slow library, and
# write_timing_model would add that buffer's delay to every arc, the clock's too.
# The view is written with undriven inputs, so the command is made to do nothing.
rename set_driving_cell {}
proc set_driving_cell {args} {}

set abstract_view 1
set ::clock_tree_built 1
source $::env(CMAP_SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
read_spef $::env(CMAP_SPEF)

write_timing_model -library_name $::env(CMAP_TOP) $::env(CMAP_LIB)
