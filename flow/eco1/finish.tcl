source [file dirname [info script]]/setup.tcl

set out $::env(CMAP_OUT)
set lines [read_cone $::env(CMAP_CONE)]

# fill: the gaps that the new cells left, under names of their own
filler_placement -prefix eco1_fill_ $::env(FILL_CELLS)
global_connect
check_placement
write_db $out/6_1_fill.odb

# timing of the changed paths after the ECO, with extracted parasitics
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set pins [get_pins -of_objects [get_cells [lsort -unique [lmap line [lsearch -all -inline -index 0 $lines sink] {lindex $line 1}]]] -filter "name == D"]
set report [open $::env(CMAP_REPORT) w]
set missed 0
foreach corner {slow fast} {
  foreach {delay check} {max setup min hold} {
    set path [find_timing_paths -to $pins -path_delay $delay -corner $corner -group_path_count 1]
    set slack [get_property $path slack]
    puts $report [format "%s %s slack %.3f" $check $corner $slack]
    if {$slack < 0} {
      set missed 1
    }
  }
}
set count 0
foreach inst [$block getInsts] {
  if {[string match eco1_fill_* [$inst getName]]} {
    incr count
  }
}
puts $report "fill added $count"
close $report

foreach corner {slow fast} {
  report_checks -to $pins -path_delay max -corner $corner -format full_clock_expanded -fields {fanout cap slew} -digits 3
  report_checks -to $pins -path_delay min -corner $corner -digits 3
}

if {$missed} {
  error "ECO: a changed path misses timing, see $::env(CMAP_REPORT)"
}
