// ----------------------------------------------------------------------------
// pna_fill_spacing_stub.sv : the fill as the late-write proof sees it
// ----------------------------------------------------------------------------
// Stands in for pna_slice_fill in pna_late_write_formal. fill_done may come
// once after each reset, in any cycle without a clear; the slice's beat
// ports pick the cycle. since then counts the cycles after it up to
// PNA_FILL_GAP, the least spacing of two real fill_done pulses:
// pna_fill_count_formal proves that the real fill takes at least 63
// strobes at the ports between two of them, so with strobes 128 cycles
// apart (the window proof's top part, pna_strobe_formal) the spacing is
// 62 x 128 + 1 = 7,937 cycles or more. The harness asserts that by then the
// engine and the accumulator are idle as after a reset, which carries the
// proof from one offset frame to the next (run record 13). Fill writes are
// free, as they reach only the frame stores and fill_ready. The CORDIC and
// the unwrap get nothing.
`ifndef PNA_FILL_GAP
`define PNA_FILL_GAP 7937
`endif
module pna_slice_fill (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        clear,
  input  wire        bin_frame,
  input  wire        bin_valid,
  input  wire [2:0]  bin_tone,
  input  wire [63:0] bin_data,
  input  wire        nxt_valid,
  input  wire [63:0] nxt_data,
  input  wire        ctl_run,
  output wire        issue_valid,
  output wire        issue_close,
  output wire        issue_first,
  output wire [2:0]  issue_tone,
  output wire        issue_channel,
  output wire [15:0] issue_i,
  output wire [15:0] issue_q,
  input  wire        unwrap_valid,
  input  wire        unwrap_close,
  input  wire [2:0]  unwrap_tone,
  input  wire        unwrap_channel,
  input  wire [15:0] unwrap_value,
  output wire        fill_we,
  output wire [8:0]  fill_addr,
  output wire [31:0] fill_data,
  output wire        fill_done,
  input  wire        fill_ready
);
  localparam [13:0] GAP = `PNA_FILL_GAP;

  // Cycles since fill_done, saturating at GAP
  reg        seen;
  reg [13:0] since;
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seen <= 1'b0;
      since <= 14'd0;
    end else if (fill_done) begin
      seen <= 1'b1;
      since <= 14'd1;
    end else if (since != GAP) begin
      since <= since + 14'd1;
    end
  end

  assign fill_done = bin_frame & ~clear & ~seen;
  assign fill_we = bin_valid & ~clear;
  assign fill_addr = bin_data[8:0];
  assign fill_data = bin_data[63:32];
  assign issue_valid = 1'b0;
  assign issue_close = 1'b0;
  assign issue_first = 1'b0;
  assign issue_tone = 3'd0;
  assign issue_channel = 1'b0;
  assign issue_i = 16'd0;
  assign issue_q = 16'd0;
endmodule
