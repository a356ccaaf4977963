# Setup is repaired once the cells have places, so the floorplan judged at placement is not
# hidden behind unsized nets. Hold waits for the clock tree, which advances the SRAM clocks
# instead of padding their inputs with delay cells.
estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) -setup_margin 0.05 -match_cell_footprint
