# procedures shared by the two levels' reset and scan-enable trees and their report

proc tree_source_net { source } {
  set block [ord::get_db_block]
  if { [regexp {^(.+)/([^/]+)$} $source -> inst_name pin_name] } {
    set inst [$block findInst $inst_name]
    if { $inst == "NULL" } {
      error "buffer_tree: no instance $inst_name"
    }
    set net [[$inst findITerm $pin_name] getNet]
  } else {
    set port [$block findBTerm $source]
    if { $port == "NULL" } {
      error "buffer_tree: no port $source"
    }
    set net [$port getNet]
  }
  if { $net == "NULL" } {
    error "buffer_tree: $source drives no net"
  }
  return $net
}

proc tree_output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Buffers, delay cells and inverters from a net to its loads, breadth first. Each buffer comes
# with its depth, each load pin with its depth and the number of inverters ahead of it.
# Antenna diodes are neither.
proc tree_fanout { net } {
  set buffers {}
  set loads {}
  set queue [list [list $net 1 0]]
  while { [llength $queue] } {
    lassign [lindex $queue 0] net depth inversions
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if { [$master getType] == "CORE_ANTENNACELL" } {
        continue
      }
      if { [regexp {^sg13g2_(buf|inv|dlygate)} [$master getName] -> kind] } {
        lappend buffers [list $inst $depth]
        set output [tree_output_net $inst]
        if { $output != "NULL" } {
          lappend queue [list $output [expr {$depth + 1}] [expr {$inversions + ($kind == "inv")}]]
        }
      } else {
        lappend loads [list $iterm $depth $inversions]
      }
    }
  }
  return [list $buffers $loads]
}

proc tree_location { iterm } {
  lassign [$iterm getAvgXY] found x y
  if { !$found } {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

proc tree_point { iterm } {
  return [list $iterm {*}[tree_location $iterm]]
}

# Groups of at most size points, split in two across the longer side at a multiple of size
# until every group fits, and also until every point lies within reach of its group's
# centroid when reach is given (all in database units). A point is {key x y}.
proc tree_clusters { points size reach } {
  set count [llength $points]
  if { $count <= $size } {
    set fits 1
    if { $reach > 0 } {
      lassign [tree_centroid $points] x y
      foreach point $points {
        if { abs([lindex $point 1] - $x) + abs([lindex $point 2] - $y) > $reach } {
          set fits 0
          break
        }
      }
    }
    if { $fits || $count == 1 } {
      return [list $points]
    }
  }

  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points]
  set groups [expr {max(2, ($count + $size - 1) / $size)}]
  set cut [expr {min($count - 1, max(1, round($count * double($groups / 2) / $groups)))}]
  return [concat [tree_clusters [lrange $sorted 0 $cut-1] $size $reach] \
    [tree_clusters [lrange $sorted $cut end] $size $reach]]
}

proc tree_centroid { points } {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 1]}]
    set y [expr {$y + [lindex $point 2]}]
  }
  set count [llength $points]
  return [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
}

# Macros and hard placement blockages, with a margin, read once a tree. Soft blockages such as
# the halos are left out, since the legalizer may fill them and some hold rows of registers.
proc tree_keepouts { margin } {
  set block [ord::get_db_block]
  set boxes {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      lappend boxes [$inst getBBox]
    }
  }
  foreach blockage [$block getBlockages] {
    if { ![$blockage isSoft] } {
      lappend boxes [$blockage getBBox]
    }
  }
  set ::tree_keepouts [lmap box $boxes {
    list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
  }]
}

# the nearest place to {x y} inside the core and clear of every keepout
proc tree_free_place { x y } {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set margin [expr {2 * [$block getDbUnitsPerMicron]}]
  set keepouts $::tree_keepouts

  set candidates [list [list $x $y]]
  set best {}
  for {set round 0} {$round < 4 && ![llength $best]} {incr round} {
    set next {}
    foreach candidate $candidates {
      lassign $candidate cx cy
      set cx [expr {min(max($cx, [$core xMin] + $margin), [$core xMax] - $margin)}]
      set cy [expr {min(max($cy, [$core yMin] + $margin), [$core yMax] - $margin)}]
      set inside {}
      foreach keepout $keepouts {
        lassign $keepout x0 y0 x1 y1
        if { $cx > $x0 && $cx < $x1 && $cy > $y0 && $cy < $y1 } {
          set inside $keepout
          break
        }
      }
      if { ![llength $inside] } {
        lappend best [list [expr {abs($cx - $x) + abs($cy - $y)}] $cx $cy]
        continue
      }
      lassign $inside x0 y0 x1 y1
      lappend next [list $x0 $cy] [list $x1 $cy] [list $cx $y0] [list $cx $y1]
    }
    set candidates $next
  }
  if { ![llength $best] } {
    return [list $x $y]
  }
  return [lrange [lindex [lsort -real -index 0 $best] 0] 1 2]
}

proc tree_buffer { name master net loads x y } {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_net]
  tree_move $inst $x $y
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $output
  foreach load $loads {
    $load disconnect
    $load connect $output
  }
  return $inst
}

proc tree_move { inst x y } {
  set master [$inst getMaster]
  lassign [tree_free_place $x $y] x y
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# one buffer at the centroid of each group, returned as points for the level above
proc tree_level { name master net groups } {
  set nodes {}
  set index 0
  foreach group $groups {
    lassign [tree_centroid $group] x y
    set inst [tree_buffer "${name}_[incr index]" $master $net [lmap point $group { lindex $point 0 }] $x $y]
    set input [$inst findITerm A]
    lappend nodes [tree_point $input]
  }
  return $nodes
}

# The clock tree builder moves the clock gates, so each gate has a leaf of its own, which is
# moved beside it once the clock tree is built.
proc follow_clock_gates { name } {
  set block [ord::get_db_block]
  tree_keepouts [expr {2 * [$block getDbUnitsPerMicron]}]
  set moved 0
  foreach inst [$block getInsts] {
    if { ![string match ${name}_gate_* [$inst getName]] } {
      continue
    }
    foreach load [[tree_output_net $inst] getITerms] {
      if { [$load isInputSignal] } {
        tree_move $inst {*}[tree_location $load]
        incr moved
      }
    }
  }
  puts "buffer_tree: $moved leaves of $name moved beside their clock gates"
}

# Replaces whatever buffers and inverter pairs lie between a source and its loads by a planned
# tree. Leaves serve at most eight registers within reach, or one clock gate. Branch levels of
# up to eight, each within twice the reach of the level below, cluster above them until at most
# 64 nodes are left, with one level at least where there are more than eight leaves. Trunk taps
# on the trunk line (x or y held at trunk_at) take the branches within trunk_reach along it, and
# the root beside the source drives the taps. Lengths are in microns. The nets and buffers are
# marked so that repair leaves them.
proc build_buffer_tree { name source reach trunk_axis trunk_at trunk_reach root_reach } {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set fanout 8
  set net [tree_source_net $source]
  tree_keepouts [expr {2 * $dbu}]

  # strip repair's buffering
  lassign [tree_fanout $net] buffers loads
  foreach load $loads {
    lassign $load iterm - inversions
    if { $inversions % 2 } {
      error "buffer_tree: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] takes $source inverted"
    }
  }
  foreach load $loads {
    set iterm [lindex $load 0]
    if { [$iterm getNet] != $net } {
      $iterm disconnect
      $iterm connect $net
    }
  }
  foreach item $buffers {
    set inst [lindex $item 0]
    set output [tree_output_net $inst]
    odb::dbInst_destroy $inst
    if { $output != "NULL" } {
      odb::dbNet_destroy $output
    }
  }

  # leaves and branches
  set small [$db findMaster sg13g2_buf_8]
  set large [$db findMaster sg13g2_buf_16]
  set registers {}
  set gates {}
  foreach load $loads {
    set iterm [lindex $load 0]
    if { [regexp {lgcp} [[[$iterm getInst] getMaster] getName]] } {
      lappend gates [list [tree_point $iterm]]
    } else {
      lappend registers [tree_point $iterm]
    }
  }
  set nodes [concat [tree_level ${name}_leaf $small $net [tree_clusters $registers $fanout [expr {round($reach * $dbu)}]]] \
    [tree_level ${name}_gate $small $net $gates]]
  set made [list [llength $nodes]]
  set level 1
  while { [llength $nodes] > $fanout * $fanout || ($level == 1 && [llength $nodes] > $fanout) } {
    incr level
    set reach [expr {2 * $reach}]
    set groups [tree_clusters $nodes $fanout [expr {round($reach * $dbu)}]]
    set nodes [tree_level ${name}_branch$level $small $net $groups]
    lappend made [llength $nodes]
  }

  # trunk taps on its line, each with at most seven branches so that it can also drive the next
  set line [expr {round($trunk_at * $dbu)}]
  set points [lmap node $nodes {
    lassign $node iterm x y
    if { $trunk_axis == "x" } {
      list $iterm $line $y
    } else {
      list $iterm $x $line
    }
  }]
  set groups [tree_clusters $points [expr {$fanout - 1}] [expr {round($trunk_reach * $dbu)}]]
  set taps [tree_level ${name}_trunk $large $net $groups]
  lappend made [llength $taps]

  # root beside the source
  set driver [$net getFirstOutput]
  if { $driver != "NULL" } {
    lassign [tree_location $driver] x y
  } else {
    set box [[lindex [$net getBTerms] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set root [tree_buffer ${name}_root $large $net [lmap tap $taps { lindex $tap 0 }] $x $y]
  lappend made 1

  # The root drives the taps within root_reach of it along the line. A tap farther out is driven
  # by its neighbour on the way to the root, because one buffer driving the whole spine misses
  # the slew target.
  set along [expr {$trunk_axis == "x" ? 2 : 1}]
  set root_at [lindex [tree_location [$root findITerm X]] [expr {$along - 1}]]
  set ranked [lsort -integer -index 0 [lmap tap $taps {
    list [expr {abs([lindex $tap $along] - $root_at)}] [lindex $tap 0] [expr {[lindex $tap $along] >= $root_at}]
  }]]
  set inner [dict create 0 {} 1 {}]
  set driven 0
  foreach item $ranked {
    lassign $item distance input side
    set neighbour [dict get $inner $side]
    if { $neighbour != "" && ($distance > round($root_reach * $dbu) || $driven >= $fanout) } {
      $input disconnect
      $input connect [tree_output_net [$neighbour getInst]]
    } else {
      incr driven
    }
    dict set inner $side $input
  }

  # Each branch buffer is moved halfway between its driver and the centroid of its loads, top
  # down and a few times over. The long hop from the trunk line to the far clusters is then
  # shared among the branch levels instead of falling on one net.
  lassign [tree_fanout $net] tree_buffers
  set branches [lmap item $tree_buffers {
    set inst [lindex $item 0]
    if { ![string match ${name}_branch* [$inst getName]] } {
      continue
    }
    set inst
  }]
  for {set pass 0} {$pass < 4} {incr pass} {
    foreach inst $branches {
      lassign [tree_location [[[$inst findITerm A] getNet] getFirstOutput]] parent_x parent_y
      lassign [tree_centroid [lmap load [[tree_output_net $inst] getITerms] {
        if { ![$load isInputSignal] } {
          continue
        }
        tree_point $load
      }]] child_x child_y
      tree_move $inst [expr {($parent_x + $child_x) / 2}] [expr {($parent_y + $child_y) / 2}]
    }
  }

  # keep the tree through repair
  set tree_insts [lmap item $tree_buffers { lindex $item 0 }]
  set tree_nets [concat [list $net] [lmap inst $tree_insts { tree_output_net $inst }]]
  set_dont_touch [get_cells [lmap inst $tree_insts { $inst getName }]]
  set_dont_touch [get_nets [lmap tree_net $tree_nets { $tree_net getName }]]
  puts "buffer_tree: $name from $source, [llength $loads] loads, [llength $buffers] buffers removed,\
    [llength $tree_insts] placed as [join [lreverse $made] { / }] from the root"
}
