if { ![info exists cmap_mode] } {
  set cmap_mode flow
}

# clocks
set clk_period [expr { $cmap_mode eq "shift" ? 40.0 : 8.0 }]
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
create_clock -name tck -period 50.0 [get_ports tck]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# drivers and loads at every port, clocks included
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# video in, beside the receive chain; shift times every port at half the period
set video_in_budget [expr { $cmap_mode eq "shift" ? 0.5 * $clk_period : 3.2 }]
set video_in [get_ports {vin_valid vin_first vin_data[*]}]
set_input_delay {*}[at_mean_arrival clk] -max $video_in_budget $video_in
set_input_delay {*}[at_mean_arrival clk] -min 0.0 $video_in
set_output_delay {*}[at_mean_arrival clk] -max $video_in_budget [get_ports vin_ready]
set_output_delay {*}[at_mean_arrival clk] -min 0.0 [get_ports vin_ready]

# video out, toward the display
set video_out_budget [expr { $cmap_mode eq "shift" ? 0.5 * $clk_period : 4.0 }]
set video_out [get_ports {vout_valid vout_first vout_data[*] vout_detect[*]}]
set_output_delay {*}[at_mean_arrival clk] -max $video_out_budget $video_out
set_output_delay {*}[at_mean_arrival clk] -min 0.0 $video_out
set_input_delay {*}[at_mean_arrival clk] -max $video_out_budget [get_ports vout_ready]
set_input_delay {*}[at_mean_arrival clk] -min 0.0 [get_ports vout_ready]

# register ring
set ring_in [get_ports {ring_in_data[*] ring_in_frame}]
set ring_out [get_ports {ring_out_data[*] ring_out_frame}]
set_input_delay {*}[at_mean_arrival ring_clk] -max 18.0 $ring_in
set_input_delay {*}[at_mean_arrival ring_clk] -min 0.0 $ring_in
set_output_delay {*}[at_mean_arrival ring_clk] -max 18.0 $ring_out
set_output_delay {*}[at_mean_arrival ring_clk] -min 0.0 $ring_out

# test access port: tdo changes on the falling edge of tck
set tap_in [get_ports {tms tdi}]
set_input_delay {*}[at_mean_arrival tck] -max 25.0 $tap_in
set_input_delay {*}[at_mean_arrival tck] -min 0.0 $tap_in
set_output_delay {*}[at_mean_arrival tck] -clock_fall -max 25.0 [get_ports tdo]
set_output_delay {*}[at_mean_arrival tck] -clock_fall -min 0.0 [get_ports tdo]

# scan pins, at half the period of clk in every mode
set scan_budget [expr { 0.5 * $clk_period }]
set scan_in [get_ports {scan_en scan_in[*]}]
set_input_delay {*}[at_mean_arrival clk] -max $scan_budget $scan_in
set_input_delay {*}[at_mean_arrival clk] -min 0.0 $scan_in
set_output_delay {*}[at_mean_arrival clk] -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}[at_mean_arrival clk] -min 0.0 [get_ports {scan_out[*]}]

# The flow times every mode with this one file and one clk of 8 ns. scan_en moves only
# in shift, where clk has 40 ns, and every sign-off mode file holds it by case analysis,
# so this multicycle gives the flow the shift period and relaxes no signed-off path.
if { $cmap_mode eq "flow" } {
  # scan_en: five clk cycles, one shift period
  set_multicycle_path -setup 5 -from [get_ports scan_en]
  # scan_en: hold stays at the launching edge
  set_multicycle_path -hold 4 -from [get_ports scan_en]
  # scan_en into the ring node's scan flip-flops: in shift, ring_clk comes from the same
  # 25 MHz source as clk, so one shift period, not the clk-to-ring_clk crossing bound
  set_max_delay -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks ring_clk] 40.0
}

# The resets are asserted asynchronously and released through their own synchronizers,
# so each is bounded by one period of the clock that it releases instead of a port delay.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $clk_period
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency -from [get_ports ring_rst_n] 40.0
set_false_path -hold -from [get_ports ring_rst_n]
set_max_delay -ignore_clock_latency -from [get_ports trst_n] 50.0
set_false_path -hold -from [get_ports trst_n]

# Crossings between clk and ring_clk go through the ring's four-phase handshakes, whose
# transfer registers hold still until acknowledged. Each direction is bounded by the
# shorter period and has no hold check. In shift both clocks come from one source and
# are timed as one domain.
if { $cmap_mode ne "shift" } {
  # configuration and the handshake request, ring node to core
  set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] $clk_period
  # configuration and the handshake request, no hold across the crossing
  set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
  # status and the handshake acknowledge, core to ring node
  set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] $clk_period
  # status and the handshake acknowledge, no hold across the crossing
  set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
}

# test_mode and the BIST start toggle leave the TAP through synchronizers or as static
# levels, and the BIST result is held still while the TAP captures it.
# TAP to core: test_mode, the reset bypass and the BIST start toggle
set_max_delay -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk] $clk_period
# TAP to core, no hold across the crossing
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
# core to TAP: BIST done and results, held until the next run
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck] $clk_period
# core to TAP, no hold across the crossing
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]

# The only path from tck to ring_clk is test_mode into the ring's reset bypass. Every mode
# holds test_mode by case analysis, so only the flow, which leaves it free, sees this path.
if { $cmap_mode eq "flow" } {
  # TAP to ring node: test_mode bypasses the ring's reset synchronizer
  set_max_delay -ignore_clock_latency -from [get_clocks tck] -to [get_clocks ring_clk] 40.0
  # TAP to ring node, no hold across the crossing
  set_false_path -hold -from [get_clocks tck] -to [get_clocks ring_clk]
}
