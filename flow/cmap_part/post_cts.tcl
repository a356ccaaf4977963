# SRAM clock branch
# The SRAMs are clocked from the port through one buffer near the port and one beside each
# macro, well ahead of the registers at the leaves of the tree. That advance covers the SRAM
# input hold (up to 1.05 ns at the slow corner) without delay cells.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]

set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach name {A_CLK A_BIST_CLK} {
    set pin [$inst findITerm $name]
    if {[$pin getNet] eq "NULL"} {
      $pin connect $clock_net
      dict lappend macros [$inst getName] $name
    }
  }
}
if {![dict size $macros]} {
  error "post_cts: no SRAM clock pin was left off the tree"
}

set port_box [$clock_port getBBox]
set port_x [expr {[$port_box xMin] / double($dbu) - 20.0}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]
set sram_pins {}
dict for {name pins} $macros {
  foreach pin $pins {
    lappend sram_pins [get_pins $name/$pin]
  }
}
insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $sram_pins -location [list $port_x $port_y] \
  -buffer_name sram_clock_root -net_name sram_clock_root

set gap_x [expr {($::env(CMAP_HALO_X) + 6.0) * $dbu}]
set gap_y [expr {($::env(CMAP_HALO_Y) + 10.0) * $dbu}]
dict for {name pins} $macros {
  set inst [$block findInst $name]
  lassign [[$inst findITerm A_CLK] getAvgXY] - pin_x pin_y
  set box [$inst getBBox]
  switch [$inst getOrient] {
    R0 { set pin_y [expr {[$box yMin] - $gap_y}] }
    MX { set pin_y [expr {[$box yMax] + $gap_y}] }
    R90 { set pin_x [expr {[$box xMax] + $gap_x}] }
  }
  regexp {u_mem_([abcd])} $name -> letter
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [lmap pin $pins { get_pins $name/$pin }] \
    -location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]] \
    -buffer_name sram_clock_$letter -net_name sram_clock_$letter
}

foreach net [$block getNets] {
  if {[string match sram_clock_* [$net getName]]} {
    $net setSigType CLOCK
  }
}

# scan-enable leaves beside the clock gates, which the tree builder moved
source [file join [file dirname [info script]] .. buffer_tree.tcl]
follow_clock_gates scan_enable

# spare flip-flops kept from now on, once the tree builder has taken them as sinks
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_*_dff_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# port budgets follow the tree
set ::clock_tree_built 1
source $::env(CMAP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# timing repair and legal placement
repair_timing_helper
detailed_placement
check_placement -verbose
