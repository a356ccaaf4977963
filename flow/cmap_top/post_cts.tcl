# port budgets follow the tree
set ::clock_tree_built 1
source $::env(CMAP_TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# timing repair and legal placement
repair_timing_helper
detailed_placement
check_placement -verbose
