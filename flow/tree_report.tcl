source [file join [file dirname [info script]] buffer_tree.tcl]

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

proc tree_pin { iterm } {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc slow_slew { iterm } {
  with_output_to_variable text [list report_slews -scenes slow -digits 4 [tree_pin $iterm]]
  if { ![regexp {\^ ([0-9.]+):([0-9.]+) v ([0-9.]+):([0-9.]+)} $text -> rise_min rise_max fall_min fall_max] } {
    return 0.0
  }
  return [expr {max($rise_max, $fall_max)}]
}

proc slow_arrival { pin } {
  with_output_to_variable text [list report_arrival -scene slow -digits 4 $pin]
  set latest 0.0
  foreach {- late} [regexp -all -inline {(?:[0-9.]+|---):([0-9.]+)} $text] {
    set latest [expr {max($latest, $late)}]
  }
  return $latest
}

proc worst_slack { path_delay scene through } {
  with_output_to_variable text [list report_checks {*}$through -path_delay $path_delay -scenes $scene \
    -format end -digits 3]
  set worst inf
  foreach {- slack} [regexp -all -inline {(-?[0-9.]+) \((?:MET|VIOLATED)\)} $text] {
    set worst [expr {min($worst, $slack)}]
  }
  return $worst
}

set report [open $::env(CMAP_REPORT) w]
puts $report [format "%-12s %-30s %6s %8s %7s %10s %10s %10s %10s %10s %10s" tree source loads buffers levels \
  delay load_slew tree_slew setup_slow hold_slow hold_fast]
foreach {name source} $::env(CMAP_TREES) {
  set net [tree_source_net $source]
  lassign [tree_fanout $net] buffers loads

  set levels [lsort -integer -unique [lmap load $loads { expr {[lindex $load 1] - 1} }]]
  set load_slew 0.0
  set latest 0.0
  foreach load $loads {
    set iterm [lindex $load 0]
    set load_slew [expr {max($load_slew, [slow_slew $iterm])}]
    set latest [expr {max($latest, [slow_arrival [tree_pin $iterm]])}]
  }
  set tree_slew 0.0
  foreach item $buffers {
    set tree_slew [expr {max($tree_slew, [slow_slew [[lindex $item 0] findITerm A]])}]
  }

  if { [string match */* $source] } {
    set source_pin [get_pins $source]
    set through [list -through $source_pin]
  } else {
    set source_pin [get_ports $source]
    set through [list -from $source_pin]
  }
  puts $report [format "%-12s %-30s %6d %8d %7s %10.3f %10.3f %10.3f %10.3f %10.3f %10.3f" $name $source [llength $loads] \
    [llength $buffers] "[lindex $levels 0]-[lindex $levels end]" \
    [expr {$latest - [slow_arrival $source_pin]}] $load_slew $tree_slew \
    [worst_slack max slow $through] [worst_slack min slow $through] [worst_slack min fast $through]]
}
close $report
