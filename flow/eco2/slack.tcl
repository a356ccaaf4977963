# slack into the changed registers' D pins on the routed top, with extracted parasitics
source [file join [file dirname [info script]] .. eco1 setup.tcl]
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

set registers {}
set channel [open $::env(CMAP_PLAN)]
while {[gets $channel line] >= 0} {
  if {[lindex $line 0] eq "register"} {
    lappend registers [lindex $line 2]
  }
}
close $channel
set pins [get_pins -of_objects [get_cells $registers] -filter "name == D"]
if {[llength $pins] != 2} {
  error "ECO slack: [llength $pins] D pins found for $registers"
}

set report [open $::env(CMAP_REPORT) a]
foreach corner {slow fast} {
  foreach {delay check} {max setup min hold} {
    set worst {}
    foreach path [find_timing_paths -to $pins -path_delay $delay -corner $corner -group_path_count 2] {
      if {![llength $worst] || [get_property $path slack] < [get_property $worst slack]} {
        set worst $path
      }
    }
    puts $report [format "%s %s slack %.3f clock %s" $check $corner [get_property $worst slack] \
      [get_property [get_property $worst endpoint_clock] name]]
  }
}
close $report
foreach corner {slow fast} {
  report_checks -to $pins -path_delay max -corner $corner -digits 3
  report_checks -to $pins -path_delay min -corner $corner -digits 3
}
