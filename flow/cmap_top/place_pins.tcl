set block [ord::get_db_block]

proc bbox_um { name } {
  set box [[ord::get_db_block] findInst $name]
  set box [$box getBBox]
  return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

proc port_names { pattern } {
  set names {}
  foreach term [[ord::get_db_block] getBTerms] {
    if { [string match $pattern [$term getName]] } {
      lappend names [$term getName]
    }
  }
  return [lsort -dictionary $names]
}

# pins in a row centred on a point, on whole multiples of the track pitch
proc place_row { names layer edge centre pitch } {
  set die [[ord::get_db_block] getDieArea]
  set die_width [ord::dbu_to_microns [$die dx]]
  set die_height [ord::dbu_to_microns [$die dy]]
  set count [llength $names]
  set first [expr {round(($centre - ($count - 1) * $pitch / 2.0) / 0.42 / 2) * 0.84}]
  if { $edge == "north" } {
    set first [expr {round(($centre - ($count - 1) * $pitch / 2.0) / 0.48) * 0.48}]
  }
  set index 0
  foreach name $names {
    set offset [expr {$first + $index * $pitch}]
    switch $edge {
      west { place_pin -pin_name $name -layer $layer -location [list 0 $offset] -pin_size {1.0 0.2} -force_to_die_boundary }
      east { place_pin -pin_name $name -layer $layer -location [list $die_width $offset] -pin_size {1.0 0.2} -force_to_die_boundary }
      north { place_pin -pin_name $name -layer $layer -location [list $offset $die_height] -pin_size {0.2 1.0} -force_to_die_boundary }
    }
    incr index
  }
  return [list $first [expr {$first + ($count - 1) * $pitch}]]
}

# video in, west edge, in the channel between u_part_sw and u_part_nw
lassign [bbox_um u_part_sw] - - sw_right sw_top
lassign [bbox_um u_part_nw] - nw_bottom - -
set west [place_row [port_names vin_*] Metal3 west [expr {($sw_top + $nw_bottom) / 2.0}] 0.84]
puts "vin pins from [lindex $west 0] to [lindex $west 1] um, channel $sw_top to $nw_bottom um"

# video out, east edge, in the channel between u_part_se and u_part_ne
lassign [bbox_um u_part_se] se_left - - se_top
lassign [bbox_um u_part_ne] - ne_bottom - -
set east [place_row [port_names vout_*] Metal3 east [expr {($se_top + $ne_bottom) / 2.0}] 0.84]
puts "vout pins from [lindex $east 0] to [lindex $east 1] um, channel $se_top to $ne_bottom um"

# north edge over the spine: each scan_in beside its scan_out, clocks in the middle
set scan_west {}
set scan_east {}
foreach index [lsort -integer [lmap name [port_names scan_in*] { regsub {.*\[(\d+)\]} $name {\1} }]] {
  set pair [list "scan_in\[$index\]" "scan_out\[$index\]"]
  if { $index < 12 } {
    lappend scan_west {*}$pair
  } else {
    lappend scan_east {*}$pair
  }
}
set centre [concat [port_names ring_*] {clk rst_n scan_en} {tck tms tdi tdo trst_n}]
set north [concat $scan_west $centre $scan_east]
foreach term [$block getBTerms] {
  if { [$term getFirstPinPlacementStatus] == "NONE" && [lsearch -exact $north [$term getName]] < 0 } {
    lappend north [$term getName]
  }
}
set spine_centre [expr {($sw_right + $se_left) / 2.0}]
set top [place_row $north Metal2 north $spine_centre 1.92]
puts "north pins from [lindex $top 0] to [lindex $top 1] um, spine $sw_right to $se_left um"

foreach term [$block getBTerms] {
  if { [$term getFirstPinPlacementStatus] == "NONE" } {
    utl::error FLW 9002 "port [$term getName] has no pin"
  }
}
