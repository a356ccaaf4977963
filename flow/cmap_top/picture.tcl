foreach lef $::env(CMAP_LEFS) {
  read_lef $lef
}
read_def $::env(CMAP_DEF)

# The picture leaves the supply grid out, because its straps would hide the cells.
# Nothing is written back.
set block [ord::get_db_block]
foreach name {VDD VSS} {
  foreach wire [[$block findNet $name] getSWires] {
    odb::dbSWire_destroy $wire
  }
}
save_image -width 600 $::env(CMAP_IMAGE)
