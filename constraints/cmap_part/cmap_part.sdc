# the flow reads this file alone, with scan_en, test_mode and bist_enable free;
# each mode file sets the period and its constants first
if {![info exists clk_period]} {
  set clk_period 8.0
}

source /opt/signoff/sdc.tcl

# core clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# mode constants
if {[info exists test_mode_value]} {
  # the TAP holds test mode for the whole of a mode
  set_case_analysis $test_mode_value [get_ports test_mode]
}
if {[info exists scan_enable_value]} {
  # the tester holds scan enable for the whole of a mode
  set_case_analysis $scan_enable_value [get_ports scan_en]
}
if {[info exists bist_enable_value]} {
  # the BIST controller holds the macros in or out of BIST mode for the whole of a mode
  set_case_analysis $bist_enable_value [get_ports bist_enable]
}

# drivers, loads and limits at the partition edge
if {![info exists abstract_view]} {
  # the partition's timing views are written without it, since it names the slow library
  set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# partition ports: registered on both sides, half the period outside
set outside [at_mean_arrival clk]
set port_budget [expr {$clk_period / 2.0}]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max $port_budget $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max $port_budget [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]

# Scan ports: a lockup latch on each side launches on the falling edge, so the half
# period from there to the next capture is split evenly across the boundary.
set_input_delay {*}$outside -max [expr {0.75 * $clk_period}] [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max [expr {0.25 * $clk_period}] [get_ports {scan_out[*]}]
