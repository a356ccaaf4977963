set clk_period 8.0
set test_mode_value 0
set scan_enable_value 0
set bist_enable_value 1
source constraints/cmap_part/cmap_part.sdc
