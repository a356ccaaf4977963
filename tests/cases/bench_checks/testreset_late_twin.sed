# applies to: testreset
# expect: release differs from its twin
# the functional twin of the idle point releases as late as a test-mode twin, two clk and ring_clk edges after its pair
0,/^1b00210b$/s//1b00210f/
