# Scratch session: every net but the changed ones becomes a special net whose wires are fixed
# shapes, so that the routers reach the changed nets around them and move nothing else.
foreach lef $::env(CMAP_LEFS) {
  read_lef $lef
}
read_def $::env(CMAP_DEF)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]
set changed {}
set channel [open $::env(CMAP_CHANGED)]
foreach name [split [string trim [read $channel]]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "ECO route: changed net $name is not in the design"
  }
  dict set changed $name $net
}
close $channel

# hold: each other net's segments and vias turned into special wires of the same shapes
set held 0
set held_nets {}
set shapes 0
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set special [odb::dbSWire_create $net ROUTED]
  $walker begin $wire
  while {[$walker next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set box [$via getBBox]
      odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  lappend held_nets $net
  incr held
}
puts "ECO route: $held nets held as $shapes fixed shapes, [dict size $changed] to route"

# route the changed nets; an antenna is mended by a jump to a higher layer, not a diode
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -guide_file $::env(CMAP_OUT)/route.guide -verbose
detailed_route -bridge_antennas -output_drc $::env(CMAP_OUT)/route_drc.rpt -verbose 1
check_antennas -report_file $::env(CMAP_OUT)/antenna.rpt

set unrouted {}
dict for {name net} $changed {
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted $name
  }
}
if {[llength $unrouted]} {
  error "ECO route: not routed: $unrouted"
}
# only the changed nets' wires leave this session; a held patch can be too narrow for a DEF path
foreach net $held_nets {
  foreach special [$net getSWires] {
    odb::dbSWire_destroy $special
  }
}
write_db $::env(CMAP_OUT)/2_route.odb
write_def $::env(CMAP_OUT)/scratch.def
