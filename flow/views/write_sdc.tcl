# every corner is loaded, so that each port budget counts from the register whose clock
# arrival lies nearest the mean at all corners at once
define_corners {*}$::env(CMAP_CORNERS)
foreach corner $::env(CMAP_CORNERS) {
  foreach library $::env(CMAP_LIBS_$corner) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(CMAP_DB)

proc read_parasitics {} {
  foreach corner $::env(CMAP_CORNERS) {
    read_spef -corner $corner $::env(CMAP_SPEF_$corner)
  }
}
read_parasitics

set ::clock_tree_built 1
source $::env(CMAP_MODE_SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}

# parasitics again, since a load set after an arrival was asked for is timed wrongly until then
read_parasitics
write_sdc -digits 6 $::env(CMAP_OUT)
