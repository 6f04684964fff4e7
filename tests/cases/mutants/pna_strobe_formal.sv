// ----------------------------------------------------------------------------
// pna_strobe_formal.sv : every slice's strobe is slice 1's, proved
// ----------------------------------------------------------------------------
// The transform buffer and the distribution as pna_core wires them (the
// harness pna_xbuf_in_core), with free requests, branch words and results.
// Asserts that the bin_frame ports of all four slices carry the same strobe
// in every cycle, so that the spacing of at least 128 cycles that
// pna_schedule_formal proves at slice 1's ports (part of its schedule)
// holds at every slice. One proof step is one clock cycle; the port reset
// is low for the first 11 cycles and free afterwards. With BAD set, the
// strobes are compared with slice 1's of the cycle before, which must fail.
module pna_strobe_formal #(
  parameter BAD = 0
) (
  input  wire               clk,
  input  wire               rst_n,
  input  wire               branch_valid,
  input  wire [6:0]         branch_address,
  input  wire [31:0]        branch_data,
  input  wire               transform_request,
  input  wire               transform_region,
  input  wire signed [19:0] result_re,
  input  wire signed [19:0] result_im,
  input  wire [31:0]        xform_rd_data
);

  reg [3:0] cycles = 4'd0;

  always @(posedge clk) begin
    if (cycles != 4'd15)
      cycles <= cycles + 4'd1;
  end

  always @* begin
    if (cycles < 4'd11)
      assume (!rst_n);
  end

  wire [3:0] bin_frame;

  pna_xbuf_in_core x (
    .clk                (clk),
    .rst_n              (rst_n),
    .branch_valid       (branch_valid),
    .branch_address     (branch_address),
    .branch_data        (branch_data),
    .transform_request  (transform_request),
    .transform_region   (transform_region),
    .result_re          (result_re),
    .result_im          (result_im),
    .xform_rd_data      (xform_rd_data),
    .transform_step     (),
    .transform_position (),
    .transform_sample   (),
    .frame_toggle       (),
    .xform_wr_en        (),
    .xform_wr_addr      (),
    .xform_wr_data      (),
    .xform_rd_en        (),
    .xform_rd_addr      (),
    .bin_frame          (bin_frame),
    .bin_valid          (),
    .bin_tone           (),
    .bin_data           (),
    .nxt_valid          (),
    .nxt_data           ()
  );

  reg late;

  always @(posedge clk) begin
    late <= bin_frame[1];
  end

  wire reference = BAD ? late : bin_frame[1];

  always @* begin
    if (x.core_rst_n)
      assert (bin_frame == {4{reference}});
  end

endmodule
