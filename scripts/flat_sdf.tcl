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

# the ports' drivers and loads of every mode, without clocks, cases or derates
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# parasitics
# A driver whose net has no load has no wire either, so it is counted apart, as is an open
# output with no net at all (the spare cells').
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
  error "no annotation counts in: $text"
}
set report [open $::env(CMAP_SDF).annotation w]
set unloaded 0
regexp {Found \d+ unannotated drivers\.(.*?)Found \d+ partially} $text -> listed
foreach name $listed {
  set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
  if {$net eq "" || ([llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0
      && [llength [get_ports -quiet -of_objects $net]] == 0)} {
    incr unloaded
  } else {
    puts $report "unannotated_driver $name"
  }
}
puts $report "unloaded $unloaded"
puts $report "unannotated [expr {$unannotated - $unloaded}] partial $partial"
close $report

# Arcs that timing does not use, such as those from tie cells' constants, still get values, so
# that every path of the cell models is annotated.
write_sdf -divider / -digits 4 -compute_unused_arcs $::env(CMAP_SDF).new
file rename -force $::env(CMAP_SDF).new $::env(CMAP_SDF)

# Assertion of each reset at the ports it clears, through the test-mode bypass, from the
# clear arcs that timing leaves out by default. The SDF is written first, so these settings
# change none of its values.
set sta_preset_clear_arcs_enabled 1
set_case_analysis 1 [get_pins -of_objects [get_nets u_tap.test_mode] -filter "direction == output"]
set report [open $::env(CMAP_SDF).resets w]
foreach {reset outputs} {rst_n {vin_ready vout_valid vout_first} ring_rst_n {ring_out_frame ring_out_data[*]}} {
  foreach side {max min} {
    with_output_to_variable text {
      report_checks -unconstrained -from [get_ports $reset] -to [get_ports $outputs] -path_delay $side -format end
    }
    if {![regexp {\n(\S+) \(output\)\s+\S+\s+(-?[0-9.]+)} $text -> output delay]} {
      error "no path from $reset to its outputs: $text"
    }
    puts $report "assertion $reset $side $output $delay"
  }
}
close $report
