set cmap_mode capture
source constraints/cmap_top/cmap_top.sdc

# at-speed capture: SCAN_MODE current and scan_en low
set_case_analysis 0 [get_ports scan_en]
# test_mode, from the TAP's SCAN_MODE instruction
set_case_analysis 1 [get_pins -of_objects [get_nets u_tap.test_mode] -filter "direction == output"]
# BIST enable of the macros, from the BIST controller
set_case_analysis 0 [get_pins -of_objects [get_nets u_bist_ctrl.bist_enable] -filter "direction == output"]
