// ----------------------------------------------------------------------------
// pna_xbuf_in_core.v : transform buffer and distribution, for mutant proofs
// ----------------------------------------------------------------------------
module pna_xbuf_in_core (
  input  wire               clk,
  input  wire               rst_n,
  input  wire               branch_valid,
  input  wire [6:0]         branch_address,
  input  wire [31:0]        branch_data,
  input  wire               transform_request,
  input  wire               transform_region,
  input  wire signed [19:0] result_re,
  input  wire signed [19:0] result_im,
  input  wire [31:0]        xform_rd_data,
  output wire               transform_step,
  output wire [5:0]         transform_position,
  output wire [31:0]        transform_sample,
  output wire               frame_toggle,
  output wire               xform_wr_en,
  output wire [7:0]         xform_wr_addr,
  output wire [31:0]        xform_wr_data,
  output wire               xform_rd_en,
  output wire [7:0]         xform_rd_addr,
  output wire [3:0]         bin_frame,
  output wire [3:0]         bin_valid,
  output wire [11:0]        bin_tone,
  output wire [255:0]       bin_data,
  output wire [2:0]         nxt_valid,
  output wire [191:0]       nxt_data
);

  // Core reset path
  wire core_rst_n;

  pna_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (1'b0),
    .rst_n_out (core_rst_n)
  );

  // Cycle parity, made as in pna_chan
  reg odd_cycle;

  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n)
      odd_cycle <= 1'b0;
    else
      odd_cycle <= ~odd_cycle;
  end

  // --------------------------------------------------------------------------
  // Transform buffer and distribution
  // --------------------------------------------------------------------------
  // out_bin stays inside, because the distribution is its only reader.
  wire        out_frame;
  wire        out_valid;
  wire [4:0]  out_bin;
  wire [63:0] out_data;

  pna_chan_xbuf u_xbuf (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (1'b0),
    .odd_cycle          (odd_cycle),
    .branch_valid       (branch_valid),
    .branch_address     (branch_address),
    .branch_data        (branch_data),
    .transform_request  (transform_request),
    .transform_region   (transform_region),
    .transform_step     (transform_step),
    .transform_position (transform_position),
    .transform_sample   (transform_sample),
    .result_re          (result_re),
    .result_im          (result_im),
    .out_frame          (out_frame),
    .out_valid          (out_valid),
    .out_bin            (out_bin),
    .out_data           (out_data),
    .frame_toggle       (frame_toggle),
    .xform_wr_en        (xform_wr_en),
    .xform_wr_addr      (xform_wr_addr),
    .xform_wr_data      (xform_wr_data),
    .xform_rd_en        (xform_rd_en),
    .xform_rd_addr      (xform_rd_addr),
    .xform_rd_data      (xform_rd_data)
  );

  pna_dist u_dist (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (1'b0),
    .out_frame (out_frame),
    .out_valid (out_valid),
    .out_bin   (out_bin),
    .out_data  (out_data),
    .bin_frame (bin_frame),
    .bin_valid (bin_valid),
    .bin_tone  (bin_tone),
    .bin_data  (bin_data),
    .nxt_valid (nxt_valid),
    .nxt_data  (nxt_data)
  );

endmodule
