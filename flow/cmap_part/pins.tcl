# Every port lies on the east edge, which faces the spine, between macros A and B, so the
# port registers can stand in the open core beside the pins.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo_x $::env(CMAP_HALO_X)
set halo_y $::env(CMAP_HALO_Y)

set low [expr {[[$block getDieArea] yMin] / double($dbu)}]
set high [expr {[[$block getDieArea] yMax] / double($dbu)}]
set east [expr {[[$block getCoreArea] xMax] / double($dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMax] / double($dbu) < $east - 1.0} continue
  set bottom [expr {[$box yMin] / double($dbu)}]
  set top [expr {[$box yMax] / double($dbu)}]
  if {$bottom > ($low + $high) / 2.0} {
    set high [expr {min($high, $bottom - $halo_y)}]
  } else {
    set low [expr {max($low, $top + $halo_y)}]
  }
}
puts [format "pins: east edge from %.2f to %.2f" $low $high]

set region [format "right:%.2f-%.2f" $low $high]
set_io_pin_constraint -direction input -region $region
set_io_pin_constraint -direction output -region $region
