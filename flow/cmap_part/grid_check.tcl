# The full-height TopMetal1 straps, which are the partition's supply pins, must mirror onto
# themselves net for net about the vertical centre line. Short straps that the grid adds
# inside, such as the one over the rows between C and D, are not pins and may stand alone.
set block [ord::get_db_block]
set die [$block getDieArea]
set mirror [expr {[$die xMin] + [$die xMax]}]
foreach name {VDD VSS} {
  set centres {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} continue
      if {[$box yMin] > [$die yMin] || [$box yMax] < [$die yMax]} continue
      dict set centres [expr {[$box xMin] + [$box xMax]}] 1
    }
  }
  foreach centre [dict keys $centres] {
    if {![dict exists $centres [expr {2 * $mirror - $centre}]]} {
      error "grid_check: $name strap at [expr {$centre / 2.0 / [$block getDbUnitsPerMicron]}] um has no mirror image"
    }
  }
  puts "grid_check: $name has [dict size $centres] TopMetal1 straps, symmetric"
  check_power_grid -net $name
}
