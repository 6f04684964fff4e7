// ----------------------------------------------------------------------------
// pna_slice.v : two registers between one input and one output
// ----------------------------------------------------------------------------
module pna_slice (clk, rst_n, d, q);
  input clk;
  input rst_n;
  input d;
  output q;
  wire n1, n2;
  sg13g2_dfrbpq_1 first (.CLK(clk), .RESET_B(rst_n), .D(d), .Q(n1));
  sg13g2_buf_1 b1 (.A(n1), .X(n2));
  sg13g2_dfrbpq_1 last (.CLK(clk), .RESET_B(rst_n), .D(n2), .Q(q));
endmodule
