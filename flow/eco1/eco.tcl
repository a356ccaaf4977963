source [file dirname [info script]]/setup.tcl

set out $::env(CMAP_OUT)
set lines [read_cone $::env(CMAP_CONE)]
set roots [find_sinks $lines]
set cone [fanin_cone [lmap name [dict keys $roots] {dict get $roots $name net}]]
set dead [dead_cells $roots $cone]

# incremental global routing from the routed state, with the flow's layers and adjustments
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# nets that the ECO touches are rerouted at the end
set touched [dict create]
proc touch {net} {
  global touched
  dict set touched [$net getName] $net
}

# joins a pin to a net; the reset and scan-enable trees are dont_touch, which also bars new loads
proc join_net {iterm net} {
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $kept
  touch $net
}

# edit: the root nets take the new cells' outputs, and each new driver the old one's place
set source_net [dict create]
set anchor [dict create]
dict for {name info} $roots {
  set net [dict get $info net]
  set driver [$net getFirstOutput]
  dict set anchor [dict get $info source] [[$driver getInst] getLocation]
  $driver disconnect
  dict set source_net [dict get $info source] $net
  touch $net
}

set created {}
foreach line $lines {
  if {[lindex $line 0] ne "cell"} continue
  set name [lindex $line 1]
  set master [$db findMaster [lindex $line 2]]
  if {$master eq "NULL"} {
    error "ECO: no master [lindex $line 2]"
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setSourceType TIMING
  lappend created $inst
  if {![dict exists $source_net $name]} {
    dict set source_net $name [odb::dbNet_create $block "${name}_net"]
  }
  [output_iterm $inst] connect [dict get $source_net $name]
  touch [dict get $source_net $name]
}

foreach line $lines {
  if {[lindex $line 0] ne "cell"} continue
  set inst [$block findInst [lindex $line 1]]
  foreach pair [lrange $line 3 end] {
    lassign $pair pin source
    switch [lindex $source 0] {
      cell {
        set net [dict get $source_net [lindex $source 1]]
      }
      register {
        set register [$block findInst [lindex $source 1]]
        if {$register eq "NULL"} {
          error "ECO: register [lindex $source 1] is not in the routed database"
        }
        set net [[$register findITerm [lindex $source 2]] getNet]
      }
      port {
        set net [[$block findBTerm [lindex $source 1]] getNet]
      }
    }
    join_net [$inst findITerm $pin] $net
  }
}

# sweep: old cells that drive nothing now, with the nets that only they used
set removed [dict create]
foreach name $dead {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  dict set removed $name [list [[$inst getMaster] getName] $x $y]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      lappend nets [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach net $nets {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      dict unset touched [$net getName]
      odb::dbNet_destroy $net
    } else {
      touch $net
    }
  }
}
puts "ECO edit: [llength $created] cells added, [dict size $removed] removed, [dict size $roots] root nets"
write_db $out/2_edit.odb

# Place: the old cone was placed by the flow, so the new one starts where it stood. Drivers of
# the root nets take the old drivers' places, and the other cells settle between their pins.
set xs {}
set ys {}
dict for {name info} $removed {
  lappend xs [lindex $info 1]
  lappend ys [lindex $info 2]
}
set centre [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
  [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
set position [dict create]
foreach inst $created {
  if {[dict exists $anchor [$inst getName]]} {
    dict set position [$inst getName] [dict get $anchor [$inst getName]]
  } else {
    dict set position [$inst getName] $centre
  }
}
for {set pass 0} {$pass < 20} {incr pass} {
  foreach inst $created {
    if {[dict exists $anchor [$inst getName]]} continue
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} continue
        if {[dict exists $position [$neighbour getName]]} {
          set place [dict get $position [$neighbour getName]]
          if {$place eq ""} continue
          lassign $place x y
        } else {
          lassign [$neighbour getLocation] x y
        }
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs]} {
      dict set position [$inst getName] [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
    }
  }
}

# the window: where the new cells aim and where the old ones stood, with room for legalisation
set xs {}
set ys {}
dict for {name place} $position {
  lappend xs [lindex $place 0]
  lappend ys [lindex $place 1]
}
dict for {name info} $removed {
  lappend xs [lindex $info 1]
  lappend ys [lindex $info 2]
}
set margin [expr {5 * [$block getDbUnitsPerMicron]}]
set left [expr {[tcl::mathfunc::min {*}$xs] - $margin}]
set bottom [expr {[tcl::mathfunc::min {*}$ys] - $margin}]
set right [expr {[tcl::mathfunc::max {*}$xs] + $margin}]
set top [expr {[tcl::mathfunc::max {*}$ys] + $margin}]

# fill in the window comes out; what the new cells leave free goes back under its own name
set fill {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
  set box [$inst getBBox]
  if {[$box xMax] <= $left || [$box xMin] >= $right || [$box yMax] <= $bottom || [$box yMin] >= $top} continue
  lassign [$inst getLocation] x y
  lappend fill [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]]
  odb::dbInst_destroy $inst
}
puts "ECO place: [llength $fill] fill cells out of a window of [format "%.1f x %.1f um" [expr {($right - $left) / 1000.0}] [expr {($top - $bottom) / 1000.0}]]"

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
write_db $out/3_place.odb

# route: the touched nets lose their wires and are routed again
set rerouted 0
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "ECO route: $rerouted nets rerouted"
global_route -end_incremental
write_db $out/4_groute.odb

detailed_route -output_drc $out/route_drc.rpt -verbose 1
write_db $out/5_route.odb

# records for the ECO's report
set channel [open $out/changes.txt w]
foreach inst $created {
  lassign [$inst getLocation] x y
  puts $channel [format "added %s %s %.2f %.2f" [$inst getName] [[$inst getMaster] getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
dict for {name info} $removed {
  puts $channel [format "removed %s %s %.2f %.2f" $name [lindex $info 0] [expr {[lindex $info 1] / 1000.0}] [expr {[lindex $info 2] / 1000.0}]]
}
foreach entry $fill {
  if {[$block findInst [lindex $entry 0]] eq "NULL"} {
    puts $channel "fill_removed [lindex $entry 0] [lindex $entry 1]"
  }
}
dict for {name net} $touched {
  puts $channel "rerouted $name"
}
close $channel
