// ----------------------------------------------------------------------------
// final.v : two-level top netlist that misses setup
// ----------------------------------------------------------------------------
module pna_core (clk, rst_n, d, q);
  input clk;
  input rst_n;
  input d;
  output q;
  wire launched, sliced;
  sg13g2_dfrbpq_1 top_in (.CLK(clk), .RESET_B(rst_n), .D(d), .Q(launched));
  pna_slice u_slice0 (.clk(clk), .rst_n(rst_n), .d(launched), .q(sliced));
  sg13g2_dfrbpq_1 top_out (.CLK(clk), .RESET_B(rst_n), .D(sliced), .Q(q));
endmodule
