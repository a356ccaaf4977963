# applies to: top.chains
# expect: apart, limit 1%
/^chain 3 /,/^end/{s/^chain 3 \(.*\) 8$/chain 3 \1 9/;/^flop u_core_ctrl/i flop u_interp.returned[3][1]$_DFF_PP0_ sg13g2_sdfrbpq_1 clk
}
