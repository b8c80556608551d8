// Decomposition registers of stages s1_ to s6_ only: the stage report must refuse it for the missing s7_.
module fbd (clk, rst_n, hi_tdata, px_tdata);
  input clk;
  input rst_n;
  input [23:0] hi_tdata;
  output [39:0] px_tdata;
  wire s1, s2, s3, s4, s5, s6;
  sg13g2_dfrbpq_1 \u_decomp0.s1_product$_DFF_PP0_  (.CLK(clk), .RESET_B(rst_n), .D(hi_tdata[0]), .Q(s1));
  sg13g2_dfrbpq_1 \u_decomp0.s2_sum$_DFF_PP0_  (.CLK(clk), .RESET_B(rst_n), .D(s1), .Q(s2));
  sg13g2_dfrbpq_1 \u_decomp0.u_divider.s3_rest$_DFF_PP0_  (.CLK(clk), .RESET_B(rst_n), .D(s2), .Q(s3));
  sg13g2_dfrbpq_1 \u_decomp0.u_divider.s4_rest$_DFF_PP0_  (.CLK(clk), .RESET_B(rst_n), .D(s3), .Q(s4));
  sg13g2_dfrbpq_1 \u_decomp0.u_divider.s5_rest$_DFF_PP0_  (.CLK(clk), .RESET_B(rst_n), .D(s4), .Q(s5));
  sg13g2_dfrbpq_1 \u_decomp0.u_divider.s6_rest$_DFF_PP0_  (.CLK(clk), .RESET_B(rst_n), .D(s5), .Q(s6));
  sg13g2_buf_1 out (.A(s6), .X(px_tdata[0]));
endmodule
