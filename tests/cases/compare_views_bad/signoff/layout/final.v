// ----------------------------------------------------------------------------
// final.v : one register path from input to output
// ----------------------------------------------------------------------------
module pna_slice (clk, rst_n, bin_valid, acc_valid);
  input clk;
  input rst_n;
  input bin_valid;
  output acc_valid;
  wire n1, n2, n3;
  sg13g2_dfrbpq_1 first (.CLK(clk), .RESET_B(rst_n), .D(bin_valid), .Q(n1));
  sg13g2_buf_1 b1 (.A(n1), .X(n2));
  sg13g2_dfrbpq_1 last (.CLK(clk), .RESET_B(rst_n), .D(n2), .Q(n3));
  sg13g2_buf_1 b2 (.A(n3), .X(acc_valid));
endmodule
