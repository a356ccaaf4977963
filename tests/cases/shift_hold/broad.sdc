source constraints/cmap_top/shift.sdc

# the exception before it was narrowed: every pin named D
set_false_path -hold -from [all_registers -clock ring_clk] -to [get_pins */D]
