// ----------------------------------------------------------------------------
// pna_core.v : small top netlist for the scan shift check
// ----------------------------------------------------------------------------
module pna_core (
  input clk, input rst_n, input smp_valid, input [63:0] smp_data,
  input pclk, input presetn, input apb_psel, input apb_penable, input apb_pwrite,
  input [15:0] apb_paddr, input [31:0] apb_pwdata, output reg [31:0] apb_prdata,
  output reg apb_pready, output apb_pslverr, output irq, output [8:0] status,
  input test_mode, input scan_en, input [16:0] scan_in, output [16:0] scan_out);
  assign apb_pslverr = 1'b0; assign irq = 1'b0; assign status = 9'd0;
  always @(posedge pclk or negedge presetn)
    if (!presetn) begin apb_pready <= 1'b0; apb_prdata <= 32'd0; end
    else begin apb_pready <= apb_psel & apb_penable & !apb_pready; apb_prdata <= (apb_psel & apb_penable & !apb_pready && apb_paddr == 16'h0) ? 32'h504E4101 : 32'd0; end
  wire [15:0] top_q;
  wire [15:0] slice_out;
  genvar c;
  generate for (c = 0; c < 16; c = c + 1) begin : seg
    sg13g2_sdfrbpq_1 f (.CLK(clk), .RESET_B(rst_n), .D(1'b0), .SCD(scan_in[c]), .SCE(scan_en), .Q(top_q[c]));
  end endgenerate
  generate for (c = 0; c < 4; c = c + 1) begin : s
    pna_slice u (.clk(clk), .rst_n(rst_n), .bin_frame(1'b0), .bin_valid(1'b0), .bin_tone(3'd0), .bin_data(64'd0),
      .nxt_valid(1'b0), .nxt_data(64'd0), .ctl_run(1'b0), .ctl_clear(1'b0), .acc_req(1'b0), .acc_addr(9'd0),
      .scan_en(scan_en), .test_mode(test_mode), .scan_in(top_q[4*c+3:4*c]), .scan_out(slice_out[4*c+3:4*c]));
  end endgenerate
  assign scan_out[15:0] = slice_out;
  wire p1;
  sg13g2_sdfrbpq_1 a (.CLK(pclk), .RESET_B(presetn), .D(1'b0), .SCD(scan_in[16]), .SCE(scan_en), .Q(p1));
  sg13g2_sdfrbpq_1 b (.CLK(pclk), .RESET_B(presetn), .D(1'b0), .SCD(p1), .SCE(scan_en), .Q(scan_out[16]));
endmodule
