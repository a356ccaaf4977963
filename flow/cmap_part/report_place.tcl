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
report_worst_slack -max -digits 3 > $report
report_tns -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_tns -min -digits 3 >> $report
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew capacitance fanout} -digits 3 >> $report
report_checks -path_delay min -group_path_count 3 -digits 3 >> $report
report_design_area >> $report
write_def $::env(CMAP_DEF)
