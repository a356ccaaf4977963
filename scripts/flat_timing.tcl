foreach library $::env(CMAP_LIBS) {
  read_liberty $library
}

# both levels, with the partition's hierarchy kept for its parasitics
read_verilog $::env(CMAP_PART_NETLIST)
read_verilog $::env(CMAP_TOP_NETLIST)
link_design -hier cmap_top

set partitions {u_part_nw u_part_ne u_part_sw u_part_se}
read_spef $::env(CMAP_TOP_SPEF)
foreach part $partitions {
  read_spef -path $part $::env(CMAP_PART_SPEF)
}

# the mode's constraints, with port budgets against the built tree
set ::clock_tree_built 1
read_sdc constraints/cmap_top/$::env(CMAP_MODE).sdc
set_propagated_clock [all_clocks]

set report [open $::env(CMAP_REPORT).new w]
puts $report "session $::env(CMAP_MODE) $::env(CMAP_CORNER)"

# parasitics
# A driver whose net has no load has no wire either, so it is counted apart, as is an open
# output with no net at all (the spare cells').
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
  error "no annotation counts in: $text"
}
set unloaded 0
regexp {Found \d+ unannotated drivers\.(.*?)Found \d+ partially} $text -> listed
foreach name $listed {
  set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
  if {$net eq "" || ([llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0
      && [llength [get_ports -quiet -of_objects $net]] == 0)} {
    incr unloaded
    puts $report "unloaded_driver $name"
  }
}
puts $report "unannotated [expr {$unannotated - $unloaded}] partial $partial"

# gaps in the constraints
with_output_to_variable text {check_setup -verbose}
puts $report "check_setup [llength [split [string trim $text] \n]] lines"
foreach line [split $text \n] {
  if {[regexp {^Warning: (.*)$} $line -> warning]} {
    puts $report "warning $warning"
  }
}
with_output_to_variable text {check_setup -unconstrained_endpoints -verbose}
set unconstrained 0
if {[string trim $text] ne "" && ![regexp {There (?:are|is) (\d+) unconstrained endpoints?} $text -> unconstrained]} {
  error "unread check_setup output: $text"
}
puts $report "unconstrained $unconstrained"
foreach line [lrange [split [string trim $text] \n] 1 end] {
  puts $report "unconstrained_pin [string trim $line]"
}

proc level_of {pin} {
  set name [get_full_name $pin]
  if {[regexp {^(u_part_[a-z]+)/} $name -> part]} {
    return $part
  }
  return top
}

# Every endpoint is listed once, with its worst path. A path belongs to the top, to one
# partition, or crosses the boundary; only its two ends decide.
foreach {check side} {setup max hold min} {
  set total 0.0
  set failing 0
  set count 0
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 \
      -unique_paths_to_endpoint] {
    set slack [get_property $end slack]
    set from [level_of [get_property $end startpoint]]
    set to [level_of [get_property $end endpoint]]
    set kind [expr {$from eq $to ? ($from eq "top" ? "top" : "partition") : "crossing"}]
    incr count
    if {![info exists least($check,$kind)] || $slack < $least($check,$kind)} {
      set least($check,$kind) $slack
    }
    if {$slack < 0} {
      incr failing
      set total [expr {$total + $slack}]
      puts $report [format "fail %s %.4f %s %s" $check $slack [get_full_name [get_property $end endpoint]] \
        [get_full_name [get_property $end startpoint]]]
    }
  }
  if {!$count} {
    error "no $check paths timed"
  }
  set wns [tcl::mathfunc::min {*}[lmap kind {top partition crossing} {
    expr {[info exists least($check,$kind)] ? $least($check,$kind) : 1e30}
  }]]
  puts $report [format "%s wns %.4f tns %.4f failing %d endpoints %d" $check $wns $total $failing $count]
  foreach kind {top partition crossing} {
    if {[info exists least($check,$kind)]} {
      puts $report [format "%s worst %s %.4f" $check $kind $least($check,$kind)]
    }
  }
}

# Clock arrival, midway between early and late, at the clk registers of each level. The
# top's tree was built to reach its registers when the partitions' own trees reach theirs.
proc arrival {pin} {
  expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}
}

proc spread {name pins} {
  set values [lsort -real [lmap pin $pins { arrival $pin }]]
  if {![llength $values]} {
    puts $::report "latency $name count 0"
    return {}
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts $::report [format "latency %s count %d min %.4f max %.4f mean %.4f" $name [llength $values] \
    [lindex $values 0] [lindex $values end] $mean]
  return $mean
}

foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  dict lappend sinks [level_of $pin] $pin
}
set top_mean [spread top [dict get $sinks top]]

# port registers: data pins only, since clk, the reset, scan_en and test_mode reach every register
proc clock_pins_of {cells} {
  get_pins -quiet -of_objects $cells -filter "is_register_clock == 1"
}

foreach part $partitions {
  set inputs {}
  set outputs {}
  foreach pin [get_pins $part/*] {
    if {[get_property $pin name] in {clk rst_n scan_en test_mode}} continue
    if {[get_property $pin direction] eq "input"} {
      lappend inputs $pin
    } else {
      lappend outputs $pin
    }
  }
  set inner [concat [get_fanout -from $inputs -flat -endpoints_only -only_cells] \
    [get_fanin -to $outputs -flat -startpoints_only -only_cells]]
  set outer [concat [get_fanin -to $inputs -flat -startpoints_only -only_cells] \
    [get_fanout -from $outputs -flat -endpoints_only -only_cells]]
  set part_mean [spread $part [dict get $sinks $part]]
  set inner_mean [spread $part/ports [clock_pins_of $inner]]
  set outer_mean [spread $part/top_ports [clock_pins_of $outer]]
  spread $part/sram [get_pins $part/*/A_CLK]
  puts $report [format "skew %s registers %.4f ports %.4f" $part [expr {$part_mean - $top_mean}] \
    [expr {$inner_mean - $outer_mean}]]
}

# worst paths, also those across the partitions' pins
set paths $::env(CMAP_PATHS)
report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} -digits 3 > $paths
report_checks -path_delay min -group_path_count 3 -fields {slew capacitance fanout} -digits 3 >> $paths
set boundary [get_pins [lmap part $partitions { string cat $part /* }]]
report_checks -path_delay max -through $boundary -group_path_count 2 -digits 3 >> $paths
report_checks -path_delay min -through $boundary -group_path_count 2 -digits 3 >> $paths
report_clock_skew -setup -clocks clk -digits 3 >> $paths
report_clock_skew -hold -clocks clk -digits 3 >> $paths

puts $report end
close $report
file rename -force $::env(CMAP_REPORT).new $::env(CMAP_REPORT)
