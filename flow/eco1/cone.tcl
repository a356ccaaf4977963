source [file dirname [info script]]/setup.tcl

set lines [read_cone $::env(CMAP_CONE)]
set roots [find_sinks $lines]
set cone [fanin_cone [lmap name [dict keys $roots] {dict get $roots $name net}]]

set report [open $::env(CMAP_REPORT) w]
puts $report "root nets [dict size $roots]"
dict for {name info} $roots {
  set driver [[dict get $info net] getFirstOutput]
  puts $report "root $name driver [iterm_name $driver] [[[$driver getInst] getMaster] getName] registers [llength [dict get $info registers]] new [dict get $info source]"
}

set dead [dead_cells $roots $cone]
puts $report "old cone [dict size $cone] cells, [llength $dead] of them serve only the changed registers"
set masters [dict create]
dict for {name inst} $cone {
  dict incr masters [[$inst getMaster] getName]
  lassign [$inst getLocation] x y
  set fate [expr {[lsearch -exact $dead $name] >= 0 ? "removed" : "kept"}]
  puts $report [format "old %s %s %s %.2f %.2f" $fate $name [[$inst getMaster] getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
puts $report "old masters [lsort -stride 2 -index 0 $masters]"
puts $report "new cone [llength [lsearch -all -inline -index 0 $lines cell]] cells"

# timing of the changed paths before the ECO, with extracted parasitics
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set pins [get_pins -of_objects [get_cells [lsort -unique [lmap line [lsearch -all -inline -index 0 $lines sink] {lindex $line 1}]]] -filter "name == D"]
foreach corner {slow fast} {
  foreach {delay check} {max setup min hold} {
    set path [find_timing_paths -to $pins -path_delay $delay -corner $corner -group_path_count 1]
    puts $report [format "%s %s slack %.3f" $check $corner [get_property $path slack]]
  }
}
close $report

foreach corner {slow fast} {
  report_checks -to $pins -path_delay max -corner $corner -format full_clock_expanded -fields {fanout cap slew} -digits 3
  report_checks -to $pins -path_delay min -corner $corner -digits 3
}
