# applies to: scan/final/cmap_top.chains
# expect: is a sg13g2_sdfrbpq_2 in the layout, the definition names sg13g2_sdfrbpq_1
s/^\(flop u_bist_ctrl\.result_first\[60\]\$_DFFE_PN0P_\) sg13g2_sdfrbpq_2 /\1 sg13g2_sdfrbpq_1 /
