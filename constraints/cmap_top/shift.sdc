set cmap_mode shift
source constraints/cmap_top/cmap_top.sdc

# scan shift: SCAN_MODE current and scan_en high
set_case_analysis 1 [get_ports scan_en]
# test_mode, from the TAP's SCAN_MODE instruction
set_case_analysis 1 [get_pins -of_objects [get_nets u_tap.test_mode] -filter "direction == output"]
# BIST enable of the macros, from the BIST controller
set_case_analysis 0 [get_pins -of_objects [get_nets u_bist_ctrl.bist_enable] -filter "direction == output"]

# In shift every scan flip-flop captures its scan input, so no functional input launched by a
# ring_clk register is captured, including the core's configuration copies and handshake
# synchronizers, whose clk arrives 2.7 ns after ring_clk. These hold checks are false in this
# mode alone; the scan inputs and the ports into the ring node keep theirs.
set_false_path -hold -from [all_registers -clock ring_clk] -to [get_pins */D]
