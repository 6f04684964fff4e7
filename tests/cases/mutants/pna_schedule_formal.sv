// ----------------------------------------------------------------------------
// pna_schedule_formal.sv : the beat schedule at a slice's ports, proved
// ----------------------------------------------------------------------------
// The transform buffer and the distribution as pna_core wires them (the
// harness pna_xbuf_in_core), with free requests, branch words and results.
// Asserts that the beat ports of slice SLICE keep to pna_slice_schedule with
// the masks BINS and NEXT. One proof step is one clock cycle; the port reset
// is low for the first 11 cycles and free afterwards.
module pna_schedule_formal #(
  parameter        SLICE = 1,
  parameter [63:0] BINS  = 64'h8080808080808000,
  parameter [63:0] NEXT  = 64'h0000000000000002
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
  wire [3:0] bin_valid;
  wire [2:0] nxt_valid;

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
    .bin_valid          (bin_valid),
    .bin_tone           (),
    .bin_data           (),
    .nxt_valid          (nxt_valid),
    .nxt_data           ()
  );

  // Slice 3 has no next group; pna_core ties its next-tone port off
  wire legal;

  pna_slice_schedule #(.BINS (BINS), .NEXT (NEXT)) u_schedule (
    .clk       (clk),
    .rst_n     (x.core_rst_n),
    .bin_frame (bin_frame[SLICE]),
    .bin_valid (bin_valid[SLICE]),
    .nxt_valid (SLICE < 3 ? nxt_valid[SLICE % 3] : 1'b0),
    .legal     (legal)
  );

  always @* begin
    assert (legal);
  end

endmodule
