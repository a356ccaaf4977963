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
source $::env(CMAP_TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The cell behind each data input port is kept. Setup repair of the video input paths once
# folded a port's inverter pair into the logic behind it and left the port unbuffered.
set block [ord::get_db_block]
set port_cells {}
foreach port [$block getBTerms] {
  set net [$port getNet]
  if { [$port getIoType] != "INPUT" || $net == "NULL" || [$net getSigType] == "CLOCK" } {
    continue
  }
  set loads [$net getITerms]
  if { [llength $loads] != 1 } {
    continue
  }
  set cell [[lindex $loads 0] getInst]
  if { [regexp {^sg13g2_(buf|inv)_} [[$cell getMaster] getName]] } {
    lappend port_cells [$cell getName]
  }
}
set_dont_touch [get_cells $port_cells]

# timing repair and legal placement
repair_timing_helper
detailed_placement
check_placement -verbose
