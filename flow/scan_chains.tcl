# procedures shared by the two levels' chain stitching

proc scan_dbu { value } {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc scan_connect { iterm net } {
  if { [$iterm getNet] != "NULL" } {
    $iterm disconnect
  }
  $iterm connect $net
}

# Q's net, made if only Q_N was used, so that no chain inverts
proc scan_output_net { inst } {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $q connect $net
  }
  return $net
}

proc scan_place { inst x y } {
  $inst setLocation [scan_dbu $x] [scan_dbu $y]
  $inst setPlacementStatus PLACED
}

# A lockup latch opens while its clock is low, so data launched on a rising edge
# reaches the next flip-flop half a period later, whatever the skew between them.
proc scan_lockup { name data_net clock_net x y } {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set latch [odb::dbInst_create $block [$db findMaster sg13g2_dllrq_1] $name]
  set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] "${name}_tie"]
  scan_place $latch $x $y
  scan_place $tie $x $y
  set tie_net [odb::dbNet_create $block "${name}_reset_n"]
  [$tie findITerm L_HI] connect $tie_net
  [$latch findITerm RESET_B] connect $tie_net
  [$latch findITerm D] connect $data_net
  [$latch findITerm GATE_N] connect $clock_net
  set output [odb::dbNet_create $block "${name}_q"]
  [$latch findITerm Q] connect $output
  return $latch
}

# the port's own net, with the tie cells and buffers that held it low removed
proc scan_release_output { port_name } {
  set block [ord::get_db_block]
  set port [$block findBTerm $port_name]
  if { $port == "NULL" } {
    error "scan: no port $port_name"
  }
  set net [$port getNet]
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      error "scan: $port_name has a load [[$iterm getInst] getName]"
    }
    set driver [$iterm getInst]
    set cell [[$driver getMaster] getName]
    if { ![string match sg13g2_tielo $cell] && ![string match sg13g2_buf_* $cell] } {
      error "scan: $port_name is driven by $cell"
    }
    set inputs {}
    foreach pin [$driver getITerms] {
      if { [$pin isInputSignal] && [$pin getNet] != "NULL" } {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $driver
    foreach input $inputs {
      if { [llength [$input getITerms]] == 1 && [llength [$input getBTerms]] == 0 } {
        set tie [[lindex [$input getITerms] 0] getInst]
        if { [string match sg13g2_tie* [[$tie getMaster] getName]] } {
          odb::dbInst_destroy $tie
          odb::dbNet_destroy $input
        }
      }
    }
  }
  return $net
}

proc scan_input_net { port_name } {
  set block [ord::get_db_block]
  set port [$block findBTerm $port_name]
  if { $port == "NULL" } {
    error "scan: no port $port_name"
  }
  set net [$port getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block $port_name]
    $port connect $net
  }
  return $net
}

# Serpentine over bands of the given height: bands in y order (upward or downward),
# alternate bands run east and west. Items are {name x y}.
proc scan_serpentine { items band direction } {
  set bands {}
  foreach item $items {
    dict lappend bands [expr {int(floor([lindex $item 2] / $band))}] $item
  }
  set order [lsort -integer [dict keys $bands]]
  if { $direction eq "down" } {
    set order [lreverse $order]
  }
  set result {}
  set eastward 1
  foreach key $order {
    set row [lsort -real -index 1 [dict get $bands $key]]
    if { !$eastward } {
      set row [lreverse $row]
    }
    lappend result {*}$row
    set eastward [expr {!$eastward}]
  }
  return $result
}

# Columns of the given width from east to west or west to east, alternate columns
# running up and down.
proc scan_columns { items width direction } {
  set columns {}
  foreach item $items {
    dict lappend columns [expr {int(floor([lindex $item 1] / $width))}] $item
  }
  set order [lsort -integer [dict keys $columns]]
  if { $direction eq "west" } {
    set order [lreverse $order]
  }
  set result {}
  set upward 1
  foreach key $order {
    set column [lsort -real -index 2 [dict get $columns $key]]
    if { !$upward } {
      set column [lreverse $column]
    }
    lappend result {*}$column
    set upward [expr {!$upward}]
  }
  return $result
}

# A synchronizer's first stage may feed nothing but its second stage, so none ends a run.
proc scan_end_clear { items } {
  set last [expr {[llength $items] - 1}]
  if { $last < 0 || ![string match *sync* [lindex $items $last 0]] } {
    return $items
  }
  for {set index [expr {$last - 1}]} {$index >= 0} {incr index -1} {
    if { ![string match *sync* [lindex $items $index 0]] } {
      set moved [lindex $items $index]
      set items [lreplace $items $index $index]
      return [linsert $items end $moved]
    }
  }
  error "scan: no run may end on [lindex $items $last 0]"
}

# Rewire every scan input of a run of flip-flops; returns the net after the last.
proc scan_link { items net } {
  set block [ord::get_db_block]
  foreach item $items {
    set inst [$block findInst [lindex $item 0]]
    scan_connect [$inst findITerm SCD] $net
    set net [scan_output_net $inst]
  }
  return $net
}

proc scan_location { inst } {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# scan flip-flops by clock, each {name x y}; every one must have exactly one rising clock
proc scan_flops_by_clock { clocks } {
  set block [ord::get_db_block]
  set found {}
  foreach clock $clocks {
    dict set found $clock {}
    foreach register [all_registers -rise_clock [get_clocks $clock] -edge_triggered] {
      set inst [sta::sta_to_db_inst $register]
      if { ![string match sg13g2_sdf* [[$inst getMaster] getName]] } {
        continue
      }
      set name [$inst getName]
      if { [info exists owner($name)] } {
        error "scan: $name is on $owner($name) and $clock"
      }
      set owner($name) $clock
      dict lappend found $clock [list $name {*}[scan_location $inst]]
    }
  }
  foreach inst [$block getInsts] {
    if { [string match sg13g2_sdf* [[$inst getMaster] getName]] && ![info exists owner([$inst getName])] } {
      error "scan: [$inst getName] is on none of $clocks at a rising edge"
    }
  }
  return $found
}
