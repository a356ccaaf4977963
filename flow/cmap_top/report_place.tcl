define_corners slow fast
foreach library $::env(CMAP_SLOW_LIBS) {
  read_liberty -corner slow $library
}
foreach library $::env(CMAP_FAST_LIBS) {
  read_liberty -corner fast $library
}
read_db $::env(CMAP_DB)
read_sdc $::env(CMAP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report $::env(CMAP_REPORT)
report_tns > $report
report_wns >> $report
report_worst_slack -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay min -corner fast -group_path_count 3 -digits 3 >> $report
report_design_area >> $report
write_def $::env(CMAP_DEF)
