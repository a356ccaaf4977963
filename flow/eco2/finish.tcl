# the spliced layout read back whole: rule check of every wire, antennas, and the database
foreach lef $::env(CMAP_LEFS) {
  read_lef $lef
}
read_def $::env(CMAP_DEF)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

detailed_route -check_only -output_drc $::env(CMAP_OUT)/check_drc.rpt -verbose 1
check_antennas -report_file $::env(CMAP_OUT)/check_antenna.rpt
check_placement -verbose

# the spares that are still free keep their mark for a later change
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
write_db $::env(CMAP_OUT)/6_1_fill.odb
