// ----------------------------------------------------------------------------
// pna_core.v : port list of the abstract's bad case
// ----------------------------------------------------------------------------
module pna_core (clk, smp_data, apb_psel, scan_en);
  input clk;
  input [1:0] smp_data;
  input apb_psel;
  input scan_en;
endmodule
