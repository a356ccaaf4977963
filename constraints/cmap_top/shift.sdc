set cmap_mode shift
source constraints/cmap_top/cmap_top.sdc

# functional data pins of the scan flip-flops that scan_en steers, found before scan_en is held
set scan_steered [get_cells -of_objects [get_fanout -from [get_ports scan_en] -endpoints_only]]
set scan_data_pins [get_pins -of_objects $scan_steered -filter "lib_pin_name == D"]

# scan shift: SCAN_MODE current and scan_en high
set_case_analysis 1 [get_ports scan_en]
# test_mode, from the TAP's SCAN_MODE instruction
set_case_analysis 1 [get_pins -of_objects [get_nets u_tap.test_mode] -filter "direction == output"]
# BIST enable of the macros, from the BIST controller. The register is in a chain, so the
# value is held at its loads, and its scan path to the next flip-flop stays timed.
set_case_analysis 0 [get_pins -of_objects [get_nets u_bist_ctrl.bist_enable] -filter "direction == input && lib_pin_name != SCD"]

# In shift a scan flip-flop that scan_en steers captures its scan input, so its functional D
# input is never captured, including those of the core's configuration copies and handshake
# synchronizers, whose clk arrives 2.7 ns after ring_clk. Only those D pins lose the hold check
# from ring_clk registers. Lockup latches, flip-flops outside the chains, the scan inputs and
# the ports into the ring node keep theirs (runs/shift_hold_scope.rst).
set_false_path -hold -from [all_registers -clock ring_clk] -to $scan_data_pins
