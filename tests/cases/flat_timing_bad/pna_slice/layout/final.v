// ----------------------------------------------------------------------------
// final.v : slice netlist with a long register path
// ----------------------------------------------------------------------------
module pna_slice (clk, rst_n, d, q);
  input clk;
  input rst_n;
  input d;
  output q;
  wire n1, n2, n3, n4, n5, n6;
  sg13g2_dfrbpq_1 first (.CLK(clk), .RESET_B(rst_n), .D(d), .Q(n1));
  sg13g2_buf_1 b1 (.A(n1), .X(n2));
  sg13g2_buf_1 b2 (.A(n2), .X(n3));
  sg13g2_buf_1 b3 (.A(n3), .X(n4));
  sg13g2_buf_1 b4 (.A(n4), .X(n5));
  sg13g2_dfrbpq_1 last (.CLK(clk), .RESET_B(rst_n), .D(n5), .Q(q));
endmodule
