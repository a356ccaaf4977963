define_corners slow fast
foreach library $::env(CMAP_SLOW_LIBS) {
  read_liberty -corner slow $library
}
foreach library $::env(CMAP_FAST_LIBS) {
  read_liberty -corner fast $library
}
read_db $::env(CMAP_DB)

# port budgets against the built tree, as at sign-off
set ::clock_tree_built 1
read_sdc $::env(CMAP_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
switch $::env(CMAP_PARASITICS) {
  placement {
    estimate_parasitics -placement
  }
  global_routing {
    read_guides $::env(CMAP_GUIDES)
    estimate_parasitics -global_routing
  }
  extraction {
    extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  }
}

set report [open $::env(CMAP_REPORT) w]

# slack by corner
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  foreach {check name} {max setup min hold} {
    puts $report [format "%s %s wns %.3f tns %.3f" $name $corner \
      [expr {[sta::worst_slack_scene $scene $check] * 1e9}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene $check] * 1e9}]]
  }
}

proc clock_arrival {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
  if {![regexp "\\($clock \\^\\) \[^0-9\]*(\[0-9.\]+):(\[0-9.\]+)" $text -> early late]} {
    return {}
  }
  return [expr {($early + $late) / 2.0}]
}

proc spread {pins clock corner} {
  set values {}
  foreach pin $pins {
    set arrival [clock_arrival $pin $clock $corner]
    if {$arrival ne ""} {
      lappend values $arrival
    }
  }
  if {![llength $values]} {
    return "none"
  }
  set values [lsort -real $values]
  return [format "%d sinks, %.3f to %.3f, mean %.3f" [llength $values] [lindex $values 0] [lindex $values end] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
}

# clock arrival at the top's registers and at the partitions' clock pins
set partitions [get_cells {u_part_nw u_part_ne u_part_sw u_part_se}]
set block_pins [get_pins -of_objects $partitions -filter "direction != output"]
set port_registers {}
foreach cell [get_fanin -to $block_pins -flat -startpoints_only -only_cells] {
  lappend port_registers [get_full_name $cell]
}
foreach cell [get_fanout -from [get_pins -of_objects $partitions -filter "direction == output"] -flat -endpoints_only -only_cells] {
  lappend port_registers [get_full_name $cell]
}
set port_clock_pins {}
foreach name [lsort -unique $port_registers] {
  if {[lsearch -exact {u_part_nw u_part_ne u_part_sw u_part_se} $name] >= 0} continue
  foreach pin [get_pins -quiet $name/CLK] {
    lappend port_clock_pins $pin
  }
}
foreach corner {slow fast} {
  foreach clock {clk ring_clk tck} {
    set pins [get_pins -quiet [all_registers -clock $clock -clock_pins] -filter "full_name !~ u_part_*"]
    puts $report "latency $corner $clock registers [spread $pins $clock $corner]"
  }
  puts $report "latency $corner clk port registers [spread $port_clock_pins clk $corner]"
  foreach part {u_part_nw u_part_ne u_part_sw u_part_se} {
    puts $report "latency $corner clk $part/clk [spread [get_pins $part/clk] clk $corner]"
  }
}

# hold buffers against cell area
set block [ord::get_db_block]
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} continue
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}
puts $report [format "hold buffers %d, %.0f um2, %.2f%% of %.0f um2 cell area" $hold_count $hold_area \
  [expr {100.0 * $hold_area / $cell_area}] $cell_area]
close $report

report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew capacitance fanout} -digits 3 >> $::env(CMAP_REPORT)
report_checks -path_delay min -scenes slow -group_path_count 5 -digits 3 >> $::env(CMAP_REPORT)
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 3 >> $::env(CMAP_REPORT)
report_clock_latency -digits 3 >> $::env(CMAP_REPORT)
report_design_area >> $::env(CMAP_REPORT)
write_def $::env(CMAP_DEF)

# clock arrival and clock cells
set ::env(CMAP_CLOCK_REPORT) [string map {_timing.txt _clock.txt} $::env(CMAP_REPORT)]
source [file dirname [info script]]/../clock_report.tcl
