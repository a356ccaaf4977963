module cmap_part (clk,
    d,
    q);
 input clk;
 input d;
 output q;

 wire n1;

 sg13g2_inv_1 \u_arb.flip$_NOT_  (.A(d),
    .Y(n1));
 sg13g2_dfrbpq_1 \u_arb.value[0]$_DFF_PN0_  (.CLK(clk),
    .D(n1),
    .Q(q),
    .RESET_B(net_high));
 sg13g2_tiehi tie_0 (.L_HI(net_high));
 sg13g2_antennanp ANTENNA_1 (.A(d));
endmodule
