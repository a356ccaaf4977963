module basic (clk, rst_n, scan_en, scan_in, a, b, c, e, scan_out, y);
 input clk;
 input rst_n;
 input scan_en;
 input scan_in;
 input a;
 input b;
 input c;
 input e;
 output scan_out;
 output y;

 wire q0, q1, q2, q3;
 wire n_toggle, n_ab, d0, n_tie, d1, gclk, d2, d3, n_mem, n_dout;

 sg13g2_inv_1 g_toggle (.A(q0), .Y(n_toggle));
 sg13g2_and2_1 g_and (.A(a), .B(b), .X(n_ab));
 sg13g2_or2_1 g_or (.A(a), .B(n_ab), .X(d0));

 sg13g2_tielo g_tie (.L_LO(n_tie));
 sg13g2_and2_1 g_block (.A(c), .B(n_tie), .X(d1));

 sg13g2_slgcp_1 g_gate (.CLK(clk), .GATE(q0), .SCE(scan_en), .GCLK(gclk));
 sg13g2_xor2_1 g_xor (.A(e), .B(q1), .X(d2));
 sg13g2_inv_1 g_inv (.A(q2), .Y(d3));

 sg13g2_nand2_1 g_mem_in (.A(c), .B(e), .Y(n_mem));
 test_macro u_macro (.CLK(clk), .DIN(n_mem), .DOUT(n_dout));

 sg13g2_sdfrbpq_1 f0 (.CLK(clk), .D(n_toggle), .RESET_B(rst_n), .SCD(scan_in), .SCE(scan_en), .Q(q0));
 sg13g2_sdfrbpq_1 f1 (.CLK(clk), .D(d1), .RESET_B(rst_n), .SCD(q0), .SCE(scan_en), .Q(q1));
 sg13g2_sdfrbpq_1 f2 (.CLK(gclk), .D(d2), .RESET_B(rst_n), .SCD(q1), .SCE(scan_en), .Q(q2));
 sg13g2_sdfrbpq_1 f3 (.CLK(clk), .D(d3), .RESET_B(rst_n), .SCD(q2), .SCE(scan_en), .Q(q3));

 sg13g2_buf_1 g_out (.A(q3), .X(scan_out));
 sg13g2_buf_1 g_y (.A(q1), .X(y));
endmodule
