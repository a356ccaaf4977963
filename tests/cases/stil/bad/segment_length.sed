# applies to: toy_part.chains
# expect: segment u_p 0 has 3 flip-flops, the top says 2
/^flop u_q.high_reg/a flop u_q.extra_reg sg13g2_sdfrbpq_1 clk rise
s/^chain 0 scan_in\[0\] scan_out\[0\] 2$/chain 0 scan_in[0] scan_out[0] 3/
