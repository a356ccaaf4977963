define_corners slow fast
foreach library $::env(CMAP_SLOW_LIBS) {
  read_liberty -corner slow $library
}
foreach library $::env(CMAP_FAST_LIBS) {
  read_liberty -corner fast $library
}
read_db $::env(CMAP_DB)

set ::clock_tree_built 1
read_sdc $::env(CMAP_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# the database was last written from DEF, which keeps no supply rules, so they are stated again
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}

set block [ord::get_db_block]
set db [ord::get_db]
set out $::env(CMAP_OUT)
set units [$block getDbUnitsPerMicron]

# incremental global routing from the routed state, with the flow's layers and adjustments
source $::env(FASTROUTE_TCL)
global_route -start_incremental

set lines {}
set channel [open $::env(CMAP_PLAN)]
while {[gets $channel line] >= 0} {
  if {[string trim $line] ne ""} {
    lappend lines $line
  }
}
close $channel

proc find_inst {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "ECO: no instance $name in the routed database"
  }
  return $inst
}

proc find_net {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "ECO: no net $name in the routed database"
  }
  return $net
}

# nets that the ECO touches lose their wires and are routed again
set touched [dict create]
proc touch {net} {
  global touched
  dict set touched [$net getName] $net
}

# the reset and scan-enable trees are dont_touch, which also bars pins from leaving or joining them
proc move_pin {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $kept
    touch $old
  }
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $kept
  touch $net
}

# new cells, each driving a net named after it
set created {}
set position [dict create]
foreach line $lines {
  if {[lindex $line 0] ne "cell"} continue
  lassign $line - name master x y
  set cell [$db findMaster $master]
  if {$cell eq "NULL"} {
    error "ECO: no master $master"
  }
  set inst [odb::dbInst_create $block $cell $name]
  $inst setSourceType TIMING
  lappend created $inst
  dict set position $name [list [expr {round($x * $units)}] [expr {round($y * $units)}]]
  set net [odb::dbNet_create $block ${name}_net]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  touch $net
}

# rewiring
set moved 0
foreach line $lines {
  if {[lindex $line 0] ne "pin"} continue
  lassign $line - name pin net_name
  set iterm [[find_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "ECO: $name has no pin $pin"
  }
  move_pin $iterm [find_net $net_name]
  incr moved
}

# buffers left without loads go, with their output nets
set removed [dict create]
foreach line $lines {
  if {[lindex $line 0] ne "remove"} continue
  set inst [find_inst [lindex $line 1]]
  lassign [$inst getLocation] x y
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[$iterm isOutputSignal]} {
      if {[llength [$net getITerms]] != 1 || [llength [$net getBTerms]] != 0} {
        error "ECO: [$inst getName] still drives [expr {[llength [$net getITerms]] - 1}] pins"
      }
      dict unset touched [$net getName]
      odb::dbNet_destroy $net
    } else {
      set kept [$net isDoNotTouch]
      $net setDoNotTouch 0
      $iterm disconnect
      $net setDoNotTouch $kept
      touch $net
    }
  }
  dict set removed [$inst getName] [list [[$inst getMaster] getName] $x $y]
  odb::dbInst_destroy $inst
}

# a register whose stored value is now inverted takes the patched RTL's name, and so does its output net
foreach line $lines {
  if {[lindex $line 0] ne "rename"} continue
  lassign $line - old new
  set inst [find_inst $old]
  $inst rename $new
  set net [[$inst findITerm Q] getNet]
  $net rename [regsub {\$[^$]*$} $new ""]
}
puts "ECO edit: [llength $created] cells added, [dict size $removed] removed, $moved pins moved"
write_db $out/1_edit.odb

# place: fill comes out of each new cell's window, and what the cell leaves free goes back
set margin [expr {8 * $units}]
set fill {}
foreach inst $created {
  lassign [dict get $position [$inst getName]] x y
  foreach other [$block getInsts] {
    if {[[$other getMaster] getType] ne "CORE_SPACER"} continue
    set box [$other getBBox]
    if {[$box xMax] <= $x - $margin || [$box xMin] >= $x + $margin || [$box yMax] <= $y - $margin || [$box yMin] >= $y + $margin} continue
    lassign [$other getLocation] fill_x fill_y
    lappend fill [list [$other getName] [[$other getMaster] getName] $fill_x $fill_y [$other getOrient]]
    odb::dbInst_destroy $other
  }
}
puts "ECO place: [llength $fill] fill cells out"

# every existing cell is held, so that only the new cells move
set held {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $created $inst] >= 0} continue
  lappend held [list $inst [$inst getPlacementStatus]]
  if {![$inst isFixed]} {
    $inst setPlacementStatus FIRM
  }
}
foreach inst $created {
  $inst setLocation {*}[dict get $position [$inst getName]]
  $inst setPlacementStatus PLACED
}
detailed_placement
foreach entry $held {
  lassign $entry inst status
  $inst setPlacementStatus $status
}

set restored 0
foreach entry $fill {
  lassign $entry name master x y orient
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set box [$inst getBBox]
  set blocked 0
  foreach new $created {
    set other [$new getBBox]
    if {[$box xMax] > [$other xMin] && [$box xMin] < [$other xMax] && [$box yMax] > [$other yMin] && [$box yMin] < [$other yMax]} {
      set blocked 1
      break
    }
  }
  if {$blocked} {
    odb::dbInst_destroy $inst
  } else {
    incr restored
  }
}
global_connect
check_placement -verbose
puts "ECO place: [expr {[llength $fill] - $restored}] fill cells stay out"
write_db $out/2_place.odb

# route: the touched nets lose their wires, then global and detailed routing
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO route: [dict size $touched] nets rerouted"
global_route -end_incremental
write_db $out/3_groute.odb

detailed_route -bridge_antennas -output_drc $out/route_drc.rpt -verbose 1
write_db $out/4_route.odb

# records for the ECO's report
set channel [open $out/changes.txt w]
foreach inst $created {
  lassign [$inst getLocation] x y
  puts $channel [format "added %s %s %.2f %.2f" [$inst getName] [[$inst getMaster] getName] [expr {$x / double($units)}] [expr {$y / double($units)}]]
}
dict for {name info} $removed {
  puts $channel [format "removed %s %s %.2f %.2f" $name [lindex $info 0] [expr {[lindex $info 1] / double($units)}] [expr {[lindex $info 2] / double($units)}]]
}
foreach entry $fill {
  if {[$block findInst [lindex $entry 0]] eq "NULL"} {
    puts $channel "fill_removed [lindex $entry 0] [lindex $entry 1]"
  }
}
dict for {name net} $touched {
  puts $channel "rerouted [$net getName]"
}
close $channel
