foreach library $::env(CMAP_LIBS) {
  read_liberty $library
}
read_verilog $::env(CMAP_NETLIST)
link_design $::env(CMAP_TOP)
read_sdc $::env(CMAP_SDC)
read_spef $::env(CMAP_SPEF)
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

set report [open $::env(CMAP_REPORT) w]
foreach {side check} {max setup min hold} {
  set worst ""
  foreach path [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  puts $report "$check [format %.6f [get_property $worst slack]] [get_full_name [get_property $worst endpoint]]"
}
close $report
report_checks -path_delay max -format full_clock_expanded -digits 4 > $::env(CMAP_REPORT).setup
report_checks -path_delay min -format full_clock_expanded -digits 4 > $::env(CMAP_REPORT).hold
