# Spare groups on a diamond lattice over the level's standard-cell area, placed into free
# sites of the legal placement before the clock tree, tied low and fixed.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set level $::env(CMAP_SPARE_LEVEL)

# plan
set kinds {}
set settings {}
set plan [open $::env(CMAP_SPARE_PLAN)]
while {[gets $plan line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    "" - "#" {}
    group {
      lassign $words - kind master count
      lappend kinds [list $kind $master $count]
    }
    level {
      if {[lindex $words 1] eq $level} {
        set settings [lrange $words 2 end]
      }
    }
    default {
      error "spares: plan line not understood: $line"
    }
  }
}
close $plan
if {![llength $kinds] || ![dict size $settings]} {
  error "spares: the plan has no group or no line for $level"
}
set pitch [expr {round([dict get $settings pitch] * $dbu)}]
set reach [expr {round([dict get $settings reach] * $dbu)}]

# region: the core, or at the top the spine between the west and east partitions
set core [$block getCoreArea]
set region [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set obstacles {}
set die_centre [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
set west [$core xMin]
set east [$core xMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {([$box xMin] + [$box xMax]) / 2 < $die_centre} {
    set west [expr {max($west, [$box xMax])}]
  } else {
    set east [expr {min($east, [$box xMin])}]
  }
}
if {[dict get $settings region] eq "spine"} {
  lset region 0 $west
  lset region 2 $east
}
lassign $region left bottom right top
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# free sites: row segments inside the region, less every placed cell
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] <= $left || [$box xMin] >= $right || [$box yMin] < $bottom || [$box yMax] > $top} continue
  set site [[$row getSite] getWidth]
  set first [expr {max([$box xMin], [$box xMin] + (($left - [$box xMin] + $site - 1) / $site) * $site)}]
  set last [expr {min([$box xMax], $right)}]
  dict lappend rows [$box yMin] [list $first $last $site [$row getOrient] [$box yMax]]
}
set used {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  set interval [list [$box xMin] [$box xMax]]
  if {[dict exists $rows [$box yMin]] && [dict get $rows [$box yMin]] ne "" && [lindex [dict get $rows [$box yMin]] 0 4] == [$box yMax]} {
    dict lappend used [$box yMin] $interval
    continue
  }
  dict for {y segments} $rows {
    if {$y >= [$box yMax] || [lindex $segments 0 4] <= [$box yMin]} continue
    dict lappend used $y $interval
  }
}
set ::spare_rows $rows
set ::spare_used $used

# samples of the standard-cell area, every 10 um along each row
set samples {}
dict for {y segments} $rows {
  foreach segment $segments {
    lassign $segment first last
    set centre [expr {($y + [lindex $segment 4]) / 2}]
    for {set x $first} {$x < $last} {incr x [expr {10 * $dbu}]} {
      lappend samples [list $x $centre]
    }
  }
}

proc inside {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return $box
    }
  }
  return {}
}

# lattice: staggered rows whose points lie no farther than the pitch from any place between
# them, clamped into the region and pushed out of macros to the nearest edge; a sample beside a macro that no point reaches gets a point of
# its own, and the points that no sample needs are dropped, farthest from the centre first
proc lattice {offset_x offset_y} {
  lassign $::spare_region left bottom right top
  set pitch $::spare_pitch
  set margin $::spare_margin
  set obstacles $::spare_obstacles
  set samples $::spare_samples
  set points {}
  set step_x [expr {round(sqrt(3.0) * $pitch)}]
  set step_y [expr {round(1.5 * $pitch)}]
  for {set k -2} {$k <= ($top - $bottom) / $step_y + 1} {incr k} {
    for {set i -2} {$i <= ($right - $left) / $step_x + 1} {incr i} {
      set x [expr {$left + $offset_x + $i * $step_x + ($k % 2) * $step_x / 2}]
      set y [expr {$bottom + $offset_y + $k * $step_y}]
      set x [expr {min(max($x, $left + $margin), $right - $margin)}]
      set y [expr {min(max($y, $bottom + $margin), $top - $margin)}]
      set box [inside $x $y $obstacles]
      if {[llength $box]} {
        lassign $box x0 y0 x1 y1
        set moves [list [list [expr {$x0 - $margin}] $y] [list [expr {$x1 + $margin}] $y] \
          [list $x [expr {$y0 - $margin}]] [list $x [expr {$y1 + $margin}]]]
        set best {}
        foreach move $moves {
          lassign $move mx my
          if {$mx < $left || $mx > $right || $my < $bottom || $my > $top} continue
          if {[llength [inside $mx $my $obstacles]]} continue
          set distance [expr {abs($mx - $x) + abs($my - $y)}]
          if {![llength $best] || $distance < [lindex $best 0]} {
            set best [list $distance $mx $my]
          }
        }
        if {![llength $best]} continue
        lassign $best - x y
      }
      if {[lsearch -exact $points [list $x $y]] < 0} {
        lappend points [list $x $y]
      }
    }
  }

  set added 0
  set covered {}
  foreach sample $samples {
    lassign $sample sx sy
    set near {}
    for {set p 0} {$p < [llength $points]} {incr p} {
      lassign [lindex $points $p] px py
      if {hypot($px - $sx, $py - $sy) <= $pitch} {
        lappend near $p
      }
    }
    if {![llength $near]} {
      lappend points $sample
      set near [llength $points]
      incr near -1
      incr added
    }
    lappend covered $near
  }
  set centre_x [expr {($left + $right) / 2}]
  set centre_y [expr {($bottom + $top) / 2}]
  set order [lsort -real -decreasing -index 1 [lmap p [lsearch -all $points *] {
    lassign [lindex $points $p] px py
    list $p [expr {hypot($px - $centre_x, $py - $centre_y)}]
  }]]
  set dropped {}
  foreach entry $order {
    set p [lindex $entry 0]
    set needed 0
    foreach near $covered {
      if {[lsearch -exact $near $p] < 0} continue
      set others 0
      foreach q $near {
        if {$q != $p && [lsearch -exact $dropped $q] < 0} {
          set others 1
          break
        }
      }
      if {!$others} {
        set needed 1
        break
      }
    }
    if {!$needed} {
      lappend dropped $p
    }
  }
  set sites {}
  for {set p 0} {$p < [llength $points]} {incr p} {
    if {[lsearch -exact $dropped $p] < 0} {
      lappend sites [lindex $points $p]
    }
  }
  return [list $sites $points $added]
}
set ::spare_region $region
set ::spare_pitch $pitch
set ::spare_margin [expr {20 * $dbu}]
set ::spare_obstacles $obstacles
set ::spare_samples $samples

# the offset of the lattice that needs the fewest groups, in steps of a quarter pitch
set sites {}
foreach offset_y {0 1 2 3} {
  foreach offset_x {0 1 2 3} {
    lassign [lattice [expr {round($offset_x * sqrt(3.0) * $pitch / 4)}] [expr {round($offset_y * 1.5 * $pitch / 4)}]] candidate points added
    if {![llength $sites] || [llength $candidate] < [llength $sites]} {
      set sites $candidate
      set lattice_points [llength $points]
      set lattice_added $added
    }
  }
}
set sites [lsort -integer -index 1 [lsort -integer -index 0 $sites]]
puts "spares: [llength $sites] groups from $lattice_points points, $lattice_added of them beside macros, pitch [dict get $settings pitch] um"

# nearest free site to a point, in the rows within 40 um of it
proc free_site {x y width reach} {
  set best {}
  dict for {row_y segments} $::spare_rows {
    if {abs($row_y - $y) > $reach} continue
    set taken {}
    if {[dict exists $::spare_used $row_y]} {
      set taken [lsort -integer -index 0 [dict get $::spare_used $row_y]]
    }
    foreach segment $segments {
      lassign $segment first last site orient
      set gaps {}
      set start $first
      foreach interval $taken {
        lassign $interval x0 x1
        if {$x1 <= $start} continue
        if {$x0 >= $last} break
        lappend gaps [list $start [expr {min($x0, $last)}]]
        set start [expr {max($start, $x1)}]
      }
      lappend gaps [list $start $last]
      foreach gap $gaps {
        lassign $gap g0 g1
        set g0 [expr {$first + (($g0 - $first + $site - 1) / $site) * $site}]
        if {$g1 - $g0 < $width} continue
        set cx [expr {min(max($x - $width / 2, $g0), $g1 - $width)}]
        set cx [expr {$first + (($cx - $first) / $site) * $site}]
        if {$cx < $g0} {
          set cx [expr {$cx + $site}]
        }
        if {$cx + $width > $g1} continue
        set distance [expr {abs($cx + $width / 2 - $x) + abs($row_y - $y)}]
        if {![llength $best] || $distance < [lindex $best 0]} {
          set best [list $distance $cx $row_y $orient]
        }
      }
    }
  }
  return $best
}

# groups: widest cells first, each into the free site nearest the lattice point
set clock_net [[$block findBTerm [dict get $settings clock]] getNet]
set tie_master [lindex [lsearch -inline -index 0 $kinds tie] 1]
set members [lsort -integer -decreasing -index 3 [lmap kind $kinds {
  lassign $kind name master count
  list $name $master $count [[$db findMaster $master] getWidth]
}]]
set group 0
set spares {}
foreach site $sites {
  lassign $site gx gy
  set tag [format "spare_g%02d" $group]
  set cells {}
  foreach member $members {
    lassign $member kind master count width
    for {set index 0} {$index < $count} {incr index} {
      set place [free_site $gx $gy $width [expr {40 * $dbu}]]
      if {![llength $place]} {
        error "spares: no free site for $tag near ([expr {$gx / double($dbu)}], [expr {$gy / double($dbu)}])"
      }
      lassign $place - x y orient
      set inst [odb::dbInst_create $block [$db findMaster $master] ${tag}_${kind}_$index]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus LOCKED
      dict lappend ::spare_used $y [list $x [expr {$x + $width}]]
      dict lappend cells $kind $inst
    }
  }

  # inputs low through the group's ties, shared in turn; the flip-flop's clock joins the tree
  set ties {}
  foreach tie [dict get $cells tie] {
    set net [odb::dbNet_create $block [string map {_tie_ _low_} [$tie getName]]]
    [$tie findITerm L_LO] connect $net
    lappend ties $net
  }
  set next 0
  dict for {kind insts} $cells {
    if {$kind eq "tie"} continue
    foreach inst $insts {
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] || ![$pin isInputSignal]} continue
        if {[[$pin getMTerm] getName] eq "CLK"} {
          $pin connect $clock_net
          continue
        }
        $pin connect [lindex $ties [expr {$next % [llength $ties]}]]
        incr next
      }
    }
  }
  if {$next > 8 * [llength $ties]} {
    error "spares: $next inputs on [llength $ties] ties, over the library's fanout of 8"
  }

  # every kept cell but the flip-flop now; that one after the tree, whose builder refuses it
  dict for {kind insts} $cells {
    foreach inst $insts {
      if {$kind ne "dff"} {
        $inst setDoNotTouch 1
      }
      lappend spares $inst
    }
  }
  foreach net $ties {
    $net setDoNotTouch 1
  }
  incr group
}
global_connect

# reach from every placed standard cell to its nearest group
set worst 0
set worst_cell ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match spare_* [$inst getName]] || [$master getType] ne "CORE"} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$x < $left || $x > $right} continue
  set nearest -1
  foreach site $sites {
    lassign $site gx gy
    set distance [expr {hypot($gx - $x, $gy - $y)}]
    if {$nearest < 0 || $distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_cell [$inst getName]
  }
}
set area 0
foreach inst $spares {
  set area [expr {$area + [[$inst getMaster] getWidth] * double([[$inst getMaster] getHeight])}]
}
puts [format "spares: %d cells in %d groups, %.1f um2; farthest cell %s at %.1f um of a group centre" \
  [llength $spares] $group [expr {$area / $dbu / $dbu}] $worst_cell [expr {$worst / double($dbu)}]]
if {$worst > $reach} {
  error "spares: $worst_cell lies beyond the reach of [dict get $settings reach] um"
}
if {[dict get $settings groups] != $group} {
  error "spares: $group groups placed, the plan gives [dict get $settings groups]"
}
