foreach lef $::env(CMAP_LEFS) {
  read_lef $lef
}
read_def $::env(CMAP_DEF)

# netlist without the cells that have no signal pin (fill, taps, decap)
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] { $inst getMaster }]] {
  set signals 0
  foreach pin [$master getMTerms] {
    if {[$pin getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {!$signals} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells $physical $::env(CMAP_NETLIST)

# the kit's nominal rules, with the technology LEF's cut resistances
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(CMAP_RULES)
write_spef $::env(CMAP_SPEF)
