// ----------------------------------------------------------------------------
// pna_slice.v : small slice netlist with scan chain 2 open
// ----------------------------------------------------------------------------
module pna_slice (clk, rst_n, bin_frame, bin_valid, bin_tone, bin_data, nxt_valid, nxt_data,
  ctl_run, ctl_clear, acc_req, acc_addr, scan_en, test_mode, scan_in, scan_out);
  input clk;
  input rst_n;
  input bin_frame;
  input bin_valid;
  input [2:0] bin_tone;
  input [63:0] bin_data;
  input nxt_valid;
  input [63:0] nxt_data;
  input ctl_run;
  input ctl_clear;
  input acc_req;
  input [8:0] acc_addr;
  input scan_en;
  input test_mode;
  input [3:0] scan_in;
  output [3:0] scan_out;
  wire gated;
  wire [3:0] first;
  sg13g2_slgcp_1 gate (.CLK(clk), .GATE(1'b0), .SCE(scan_en), .GCLK(gated));
  sg13g2_sdfrbpq_1 a0 (.CLK(gated), .RESET_B(rst_n), .D(1'b0), .SCD(scan_in[0]), .SCE(scan_en), .Q(first[0]));
  sg13g2_sdfrbpq_1 b0 (.CLK(gated), .RESET_B(rst_n), .D(1'b0), .SCD(first[0]), .SCE(scan_en), .Q(scan_out[0]));
  sg13g2_sdfrbpq_1 a1 (.CLK(clk), .RESET_B(rst_n), .D(1'b0), .SCD(scan_in[1]), .SCE(scan_en), .Q(first[1]));
  sg13g2_sdfrbpq_1 b1 (.CLK(clk), .RESET_B(rst_n), .D(1'b0), .SCD(first[1]), .SCE(scan_en), .Q(scan_out[1]));
  sg13g2_sdfrbpq_1 a2 (.CLK(clk), .RESET_B(rst_n), .D(1'b0), .SCD(scan_in[2]), .SCE(scan_en), .Q(first[2]));
  sg13g2_tielo tie2 (.L_LO(scan_out[2]));
  sg13g2_sdfrbpq_1 a3 (.CLK(clk), .RESET_B(rst_n), .D(1'b0), .SCD(scan_in[3]), .SCE(scan_en), .Q(first[3]));
  sg13g2_sdfrbpq_1 b3 (.CLK(clk), .RESET_B(rst_n), .D(1'b0), .SCD(first[3]), .SCE(scan_en), .Q(scan_out[3]));
endmodule
