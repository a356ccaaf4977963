# applies to: scan/final/cmap_top.chains
# expect: u_ring.map_radius[2]$_DFFE_PN1P_ is clocked by ring_clk, not clk
s/^\(flop u_ring\.map_radius\[2\]\$_DFFE_PN1P_ sg13g2_sdfrbpq_1\) ring_clk rise$/\1 clk rise/
