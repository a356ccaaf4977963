# applies to: top.chains
# expect: is on tck, not a top clock
s/^\(flop u_core_ctrl.status_sweep_count\[14\]\$_DFFE_PP0P_ sg13g2_sdfrbpq_1\) clk$/\1 tck/
