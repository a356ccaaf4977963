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

# the database was last written from DEF, which keeps no supply rules, so they are stated again
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]

# fill: the gaps that the new cells left, under names of their own
filler_placement -prefix eco3_fill_ $::env(FILL_CELLS)
global_connect
check_placement -verbose

# the whole layout's wires and antennas after the change
detailed_route -check_only -output_drc $::env(CMAP_OUT)/check_drc.rpt -verbose 1
check_antennas -report_file $::env(CMAP_OUT)/check_antenna.rpt
write_db $::env(CMAP_OUT)/6_1_fill.odb

# timing of the changed registers' paths, with extracted parasitics
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set registers [get_cells {u_tap.instruction* u_tap.test_mode* u_tap.bist_run* u_ring.u_*_handshake.* u_bist_ctrl.result_*}]
set report [open $::env(CMAP_REPORT) w]
set missed 0
foreach corner {slow fast} {
  foreach {delay check} {max setup min hold} {
    foreach {direction pins} [list to [get_pins -of_objects $registers -filter "direction == input"] \
                                   from [get_pins -of_objects $registers -filter "direction == output"]] {
      set paths [find_timing_paths -$direction $pins -path_delay $delay -corner $corner -group_path_count 1]
      if {[llength $paths] == 0} {
        error "ECO: no $check path $direction the changed registers at $corner"
      }
      set slack [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
      puts $report [format "%s %s %s slack %.3f" $check $corner $direction $slack]
      if {$slack < 0} {
        set missed 1
      }
    }
  }
}
set count 0
foreach inst [$block getInsts] {
  if {[string match eco3_fill_* [$inst getName]]} {
    incr count
  }
}
puts $report "fill added $count"
close $report

foreach corner {slow fast} {
  report_checks -to [get_pins -of_objects $registers -filter "direction == input"] -path_delay max -corner $corner -format full_clock_expanded -digits 3
  report_checks -to [get_pins -of_objects $registers -filter "direction == input"] -path_delay min -corner $corner -digits 3
}

if {$missed} {
  error "ECO: a changed path misses timing, see $::env(CMAP_REPORT)"
}
