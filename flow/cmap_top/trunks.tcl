set block [ord::get_db_block]
set tech [ord::get_db_tech]
set top_metal1 [$tech findLayer TopMetal1]
set top_metal2 [$tech findLayer TopMetal2]
set core [$block getCoreArea]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set die_width [ord::dbu_to_microns [[$block getDieArea] dx]]
set spine_left [ord::dbu_to_microns [[[$block findInst u_part_sw] getBBox] xMax]]
set spine_right [ord::dbu_to_microns [[[$block findInst u_part_se] getBBox] xMin]]

proc dbu { value } {
  return [ord::microns_to_dbu $value]
}

proc draw { net layer x1 y1 x2 y2 } {
  set wire [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $wire $layer [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2] STRIPE
}

# TopVia2 arrays, cut 0.9 um at a pitch of 1.96 um with 0.5 um of metal round them
proc via_array { rows columns } {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set name "topvia2_${rows}x${columns}"
  set via [$block findVia $name]
  if { $via != "NULL" } {
    return $via
  }
  set via [odb::dbVia_create $block $name]
  set half_x [expr {(($columns - 1) * 1.96 + 0.9) / 2.0}]
  set half_y [expr {(($rows - 1) * 1.96 + 0.9) / 2.0}]
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {-$half_x + $column * 1.96}]
      set y [expr {-$half_y + $row * 1.96}]
      odb::dbBox_create $via [$tech findLayer TopVia2] [dbu $x] [dbu $y] [dbu [expr {$x + 0.9}]] [dbu [expr {$y + 0.9}]]
    }
  }
  foreach layer {TopMetal1 TopMetal2} {
    odb::dbBox_create $via [$tech findLayer $layer] [dbu [expr {-$half_x - 0.5}]] [dbu [expr {-$half_y - 0.5}]] \
      [dbu [expr {$half_x + 0.5}]] [dbu [expr {$half_y + 0.5}]]
  }
  return $via
}

proc cuts_across { width } {
  return [expr {int(floor(($width - 1.0 + 1.06) / 1.96))}]
}

proc place_via { net via x y } {
  set wire [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $wire $via [dbu $x] [dbu $y] STRIPE
}

# supply bars in the north and south channels, VSS inner and VDD outer
set bar_width $::env(BAR_WIDTH)
set bar_clearance 2.5
set bar_spacing 2.0
set bars {}
foreach {name outer} {VSS 0 VDD 1} {
  set shift [expr {$bar_clearance + $outer * ($bar_width + $bar_spacing)}]
  set south_top [expr {$core_bottom - $shift}]
  set north_bottom [expr {$core_top + $shift}]
  dict lappend bars $name [list [expr {$south_top - $bar_width}] $south_top] \
    [list $north_bottom [expr {$north_bottom + $bar_width}]]
  foreach span [dict get $bars $name] {
    draw [$block findNet $name] $top_metal1 $bar_clearance [lindex $span 0] \
      [expr {$die_width - $bar_clearance}] [lindex $span 1]
  }
}
set trunk_bottom [expr {$core_bottom - $bar_clearance - 2 * $bar_width - $bar_spacing}]
set trunk_top [expr {$core_top + $bar_clearance + 2 * $bar_width + $bar_spacing}]

# The spine straps were drawn to the die edge; they end just past the core so that
# they keep clear of the bars of the other net.
set strap_extension 0.7
set straps {}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if { [$box isVia] || [$box getTechLayer] != $top_metal1 } {
        continue
      }
      set x1 [ord::dbu_to_microns [$box xMin]]
      set x2 [ord::dbu_to_microns [$box xMax]]
      if { [ord::dbu_to_microns [$box yMin]] >= $core_bottom || $x1 < $spine_left || $x2 > $spine_right } {
        continue
      }
      odb::dbSBox_destroy $box
      odb::dbSBox_create $wire $top_metal1 [dbu $x1] [dbu [expr {$core_bottom - $strap_extension}]] \
        [dbu $x2] [dbu [expr {$core_top + $strap_extension}]] STRIPE
      lappend straps [list $name $x1 $x2 $core_bottom $core_top [expr {$x2 - $x1}]]
    }
  }
}

# the partitions' TopMetal1 supply pins, where the chip sees them
set trunk_width $::env(TRUNK_WIDTH)
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set transform [$inst getTransform]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || ![$net isSpecial] } {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if { [$box getTechLayer] != $top_metal1 } {
          continue
        }
        # only full-height straps take a trunk; the short strap over the turned macros does not
        if { [$box yMax] - [$box yMin] < 0.9 * [[$inst getMaster] getHeight] } {
          continue
        }
        set rect [$box getBox]
        $transform apply $rect
        lappend straps [list [$net getName] [ord::dbu_to_microns [$rect xMin]] [ord::dbu_to_microns [$rect xMax]] \
          [ord::dbu_to_microns [$rect yMin]] [ord::dbu_to_microns [$rect yMax]] $trunk_width]
      }
    }
  }
}

# One trunk over each column of straps, from the outer bar in the south to the one in the
# north, joined to every strap below it along the strap's length and to its own bars.
set trunks {}
foreach strap $straps {
  lassign $strap name x1 x2 y1 y2 width
  set centre [format %.3f [expr {($x1 + $x2) / 2.0}]]
  dict set trunks $centre [list $name $width]
  set via [via_array 4 [cuts_across [expr {$x2 - $x1}]]]
  for {set y [expr {$y1 + 6.0}]} {$y < $y2 - 6.0} {set y [expr {$y + 15.0}]} {
    place_via [$block findNet $name] $via $centre $y
  }
}
set taps {}
dict for {centre trunk} $trunks {
  lassign $trunk name width
  set net [$block findNet $name]
  draw $net $top_metal2 [expr {$centre - $width / 2.0}] $trunk_bottom [expr {$centre + $width / 2.0}] $trunk_top
  set via [via_array [cuts_across $bar_width] [cuts_across $width]]
  foreach span [dict get $bars $name] {
    place_via $net $via $centre [expr {([lindex $span 0] + [lindex $span 1]) / 2.0}]
  }
  dict lappend taps $name [list $centre $width]
}

# The four Metal1 rails of the channel between the partition rows run 1,340 um on each
# side of the spine. Each gets a TopMetal1 strap of its own west and east of the spine
# straps, joined to the trunks of its net that cross it and taken down to the rail by
# via stacks.
set rails {}
foreach name {VDD VSS} {
  foreach wire [[$block findNet $name] getSWires] {
    foreach box [$wire getWires] {
      if { [$box isVia] || [[$box getTechLayer] getName] != "Metal1" } {
        continue
      }
      if { [ord::dbu_to_microns [$box xMin]] >= $spine_left } {
        continue
      }
      lappend rails [list $name [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
  }
}

# outer edges of the spine straps
set spine_strap_left $spine_right
set spine_strap_right $spine_left
foreach strap $straps {
  lassign $strap name x1 x2
  if { $x1 >= $spine_left && $x2 <= $spine_right } {
    set spine_strap_left [expr {min($spine_strap_left, $x1)}]
    set spine_strap_right [expr {max($spine_strap_right, $x2)}]
  }
}

# via stack of one row of cuts, with the grid generator's enclosures on a 0.44 um rail
set stack_width 2.5
set stack_vias {}
foreach {rule layers cut spacing enclosure} {
  via1Array {Metal1 Via1 Metal2} 0.19 0.22 {0.05 0.125 0.005 0.05}
  via2Array {Metal2 Via2 Metal3} 0.19 0.22 {0.005 0.05 0.05 0.005}
  via3Array {Metal3 Via3 Metal4} 0.19 0.22 {0.05 0.005 0.005 0.05}
  via4Array {Metal4 Via4 Metal5} 0.19 0.22 {0.005 0.05 0.05 0.005}
  viagen56 {Metal5 TopVia1 TopMetal1} 0.42 0.42 {0.1 0.1 0.61 0.42}
} {
  lassign $layers bottom cut_layer top
  lassign $enclosure bottom_x bottom_y top_x top_y
  set columns [expr {int(floor(($stack_width - 2 * max($bottom_x, $top_x) + $spacing) / ($cut + $spacing)))}]
  set via [odb::dbVia_create $block "channel_${bottom}_${top}_1x${columns}"]
  $via setViaGenerateRule [$tech findViaGenerateRule $rule]
  set params [odb::new_dbViaParams]
  $params setBottomLayer [$tech findLayer $bottom]
  $params setCutLayer [$tech findLayer $cut_layer]
  $params setTopLayer [$tech findLayer $top]
  $params setXCutSize [dbu $cut]
  $params setYCutSize [dbu $cut]
  $params setXCutSpacing [dbu $spacing]
  $params setYCutSpacing [dbu $spacing]
  $params setXBottomEnclosure [dbu $bottom_x]
  $params setYBottomEnclosure [dbu $bottom_y]
  $params setXTopEnclosure [dbu $top_x]
  $params setYTopEnclosure [dbu $top_y]
  $params setNumCutRows 1
  $params setNumCutCols $columns
  $via setViaParams $params
  lappend stack_vias $via
}

set channel_strap_width $::env(CHANNEL_STRAP_WIDTH)
set channel_clearance 2.0

# The channel's wires converge on the spine and fill its horizontal tracks there. A stack
# takes four of them, so none is placed within CHANNEL_STACK_KEEPOUT of the spine straps,
# and the rails there are fed from the spine and from the last stack. Elsewhere a stack is
# placed under a join at most every CHANNEL_STACK_PITCH, counted from the core edge.
set stack_keepout $::env(CHANNEL_STACK_KEEPOUT)
set stack_pitch $::env(CHANNEL_STACK_PITCH)
set centres [lsort -real [dict keys $trunks]]
foreach rail $rails {
  lassign $rail name rail_left rail_right rail_y
  set net [$block findNet $name]
  set west_end [expr {$spine_strap_left - $channel_clearance}]
  set east_end [expr {$spine_strap_right + $channel_clearance}]
  foreach {x1 x2 edge spine_end order} [list $rail_left $west_end [expr {$rail_left + 2.0}] $west_end $centres \
      $east_end $rail_right [expr {$rail_right - 2.0}] $east_end [lreverse $centres]] {
    draw $net $top_metal1 $x1 [expr {$rail_y - $channel_strap_width / 2.0}] \
      $x2 [expr {$rail_y + $channel_strap_width / 2.0}]
    set stacks [list $edge]
    foreach centre $order {
      lassign [dict get $trunks $centre] trunk_name width
      if { $trunk_name != $name || $centre - $width / 2.0 < $x1 || $centre + $width / 2.0 > $x2 } {
        continue
      }
      place_via $net [via_array [cuts_across $channel_strap_width] [cuts_across $width]] $centre $rail_y
      if { abs($centre - $spine_end) >= $stack_keepout && abs($centre - [lindex $stacks end]) >= $stack_pitch } {
        lappend stacks $centre
      }
    }
    foreach x $stacks {
      foreach via $stack_vias {
        place_via $net $via $x $rail_y
      }
    }
    utl::info FLW 9005 "$name channel strap at y $rail_y um from x $x1 to $x2 um, [llength $stacks] via stacks"
  }
}

# Six taps a rail, three on each of the north and south edges: on the trunks nearest the
# middle of each partition column and of the spine, where they cross their own bar.
set column_width [expr {$spine_left - [ord::dbu_to_microns [[[$block findInst u_part_sw] getBBox] xMin]]}]
set targets [list [expr {$spine_left - $column_width / 2.0}] [expr {($spine_left + $spine_right) / 2.0}] \
  [expr {$spine_right + $column_width / 2.0}]]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set term [$block findBTerm $name]
  if { $term == "NULL" } {
    set term [odb::dbBTerm_create $net $name]
  }

  # the grid generator leaves pins where the spine straps met the die edge
  foreach pin [$term getBPins] {
    odb::dbBPin_destroy $pin
  }
  $term setSigType [$net getSigType]
  $term setIoType INOUT
  $term setSpecial
  foreach target $targets {
    set best {}
    foreach trunk [dict get $taps $name] {
      if { $best == {} || abs([lindex $trunk 0] - $target) < abs([lindex $best 0] - $target) } {
        set best $trunk
      }
    }
    lassign $best centre width
    foreach span [dict get $bars $name] {
      set pin [odb::dbBPin_create $term]
      odb::dbBox_create $pin $top_metal2 [dbu [expr {$centre - $width / 2.0}]] [dbu [lindex $span 0]] \
        [dbu [expr {$centre + $width / 2.0}]] [dbu [lindex $span 1]]
      $pin setPlacementStatus FIRM
      utl::info FLW 9004 "$name tap at ($centre, [expr {([lindex $span 0] + [lindex $span 1]) / 2.0}]) um on TopMetal2"
    }
  }
}
