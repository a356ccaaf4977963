# The partition abstract carries no antenna areas, so the router cannot see the gates
# inside a partition nor judge nets driven from it. A diode goes beside every partition
# input pin and beside every gate that a partition output drives.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set count 0

proc add_diode {block diode net x y} {
  upvar count count
  set inst [odb::dbInst_create $block $diode "antenna_part_$count"]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED

  # the reset and scan-enable trees are dont_touch, which also bars new connections
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$inst findITerm A] connect $net
  $net setDoNotTouch $kept
  incr count
}

foreach part [$block getInsts] {
  if {![[$part getMaster] isBlock]} continue
  set box [$part getBBox]
  foreach iterm [$part getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[$iterm isInputSignal]} {
      # just outside the partition edge that holds the pin
      lassign [$iterm getAvgXY] - x y
      if {$x - [$box xMin] < [$box xMax] - $x} {
        set x [expr {[$box xMin] - 2 * [$diode getWidth]}]
      } else {
        set x [expr {[$box xMax] + [$diode getWidth]}]
      }
      add_diode $block $diode $net $x $y
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if {$inst eq $part || ![$load isInputSignal] || [[$inst getMaster] isBlock]} continue
        lassign [$inst getLocation] x y
        add_diode $block $diode $net $x $y
      }
    }
  }
}
puts "antennas: $count diodes beside the partitions' pins and loads"

global_connect
detailed_placement
check_placement -verbose

source $::env(FASTROUTE_TCL)
