# Macros C and D stand turned (R90, pins east) along the west edge with a pin channel
# between them. A (R0) and B (MX) take the north and south edges east of that column,
# pins toward the centre, so the port registers fit along the east edge between them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

set pin_channel 40.0
set halo_x $::env(CMAP_HALO_X)
set halo_y $::env(CMAP_HALO_Y)

# find the four macros by their wrapper's instance name
set memory {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {[regexp {(?:^|[./])u_mem_([abcd])[./]} [$inst getName] -> letter]} {
    if {[dict exists $memory $letter]} {
      error "macro_place: two macros for u_mem_$letter"
    }
    dict set memory $letter $inst
  }
}
foreach letter {a b c d} {
  if {![dict exists $memory $letter]} {
    error "macro_place: no macro under u_mem_$letter"
  }
}

set master [[dict get $memory a] getMaster]
set length [expr {[$master getWidth] / double($dbu)}]
set depth [expr {[$master getHeight] / double($dbu)}]

# column of C and D, centred on the west edge
set column_bottom [expr {($core_bottom + $core_top - $length) / 2.0}]
set c_left $core_left
set d_left [expr {$c_left + $depth + $pin_channel}]
set column_right [expr {$d_left + $depth}]

# A on the north edge and B on the south edge, flush with the east edge
set ab_left [expr {$core_right - $length}]
set a_bottom [expr {$core_top - $depth}]
set b_bottom $core_bottom

# A and B may reach over the column only where they clear it by two halos
set column_top [expr {$column_bottom + $length}]
if {$ab_left < $column_right + 2 * $halo_x &&
    ($a_bottom < $column_top + 2 * $halo_y || $b_bottom + $depth > $column_bottom - 2 * $halo_y)} {
  error "macro_place: the outline is too small for the column and the edge macros"
}

# x on the 0.48 um site grid, never past the core
set site 0.48
proc on_site {x site} {
  expr {floor($x / $site + 1e-6) * $site}
}
foreach {letter x y orient} [list \
  c [on_site [expr {$c_left + $site - 1e-6}] $site] $column_bottom R90 \
  d [on_site [expr {$d_left + $site - 1e-6}] $site] $column_bottom R90 \
  a [on_site $ab_left $site] $a_bottom R0 \
  b [on_site $ab_left $site] $b_bottom MX] {
  place_macro -macro_name [[dict get $memory $letter] getName] -orientation $orient -exact \
    -location [list [format %.3f $x] [format %.3f $y]]
}

foreach letter {a b c d} {
  set inst [dict get $memory $letter]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macro_place: u_mem_%s %s at %.2f %.2f to %.2f %.2f" $letter [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
