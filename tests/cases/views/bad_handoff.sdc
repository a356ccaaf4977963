source /opt/signoff/sdc.tcl
create_clock -name clk -period 8.0 [get_ports {clk}]
set_propagated_clock [get_clocks {clk}]
set port_budget 4.0
set_input_delay $port_budget {*}[at_mean_arrival clk] -max [get_ports {req_valid}]
set_output_delay [expr {8.0 / 2}] -clock [get_clocks {clk}] -max [get_ports {rsp_valid}]
