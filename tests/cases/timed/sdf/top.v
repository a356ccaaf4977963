module cmap_top (clk,
    d,
    q);
 input clk;
 input d;
 output q;

 wire a;
 wire b;

 sg13g2_buf_1 input1 (.A(d),
    .X(a));
 cmap_part u_part_sw (.clk(clk),
    .d(a),
    .q(b));
 sg13g2_buf_1 output1 (.A(b),
    .X(q));
endmodule
