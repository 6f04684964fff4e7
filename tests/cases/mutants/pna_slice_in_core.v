// ----------------------------------------------------------------------------
// pna_slice_in_core.v : slice as the top drives it, for mutant proofs
// ----------------------------------------------------------------------------
module pna_slice_in_core (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        bin_frame,
  input  wire        bin_valid,
  input  wire [2:0]  bin_tone,
  input  wire [63:0] bin_data,
  input  wire        nxt_valid,
  input  wire [63:0] nxt_data,
  input  wire        ctl_run,
  input  wire        ctl_clear,
  input  wire        acc_req,
  input  wire [8:0]  acc_addr,
  output wire        acc_valid,
  output wire [63:0] acc_data,
  output wire        evt_frame,
  output wire        evt_overflow
);

  // Core reset path
  wire core_rst_n;

  pna_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (1'b0),
    .rst_n_out (core_rst_n)
  );

  // --------------------------------------------------------------------------
  // Top registers in front of the slice ports
  // --------------------------------------------------------------------------
  // The control registers are cleared by the same synchronized reset as the
  // slice, so no control port is high while the slice is in reset.
  reg        frame_q;
  reg        valid_q;
  reg [2:0]  tone_q;
  reg        nxt_valid_q;
  reg        run_q;
  reg        clear_q;
  reg        req_q;
  reg [63:0] data_q;
  reg [63:0] nxt_data_q;
  reg [8:0]  addr_q;

  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      frame_q     <= 1'b0;
      valid_q     <= 1'b0;
      tone_q      <= 3'd0;
      nxt_valid_q <= 1'b0;
      run_q       <= 1'b0;
      clear_q     <= 1'b0;
      req_q       <= 1'b0;
    end else begin
      frame_q     <= bin_frame;
      valid_q     <= bin_valid;
      tone_q      <= bin_tone;
      nxt_valid_q <= nxt_valid;
      run_q       <= ctl_run;
      clear_q     <= ctl_clear;
      req_q       <= acc_req;
    end
  end

  always @(posedge clk) begin
    data_q     <= bin_data;
    nxt_data_q <= nxt_data;
    addr_q     <= acc_addr;
  end

  // --------------------------------------------------------------------------
  // Slice
  // --------------------------------------------------------------------------
  pna_slice u_slice (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .bin_frame    (frame_q),
    .bin_valid    (valid_q),
    .bin_tone     (tone_q),
    .bin_data     (data_q),
    .nxt_valid    (nxt_valid_q),
    .nxt_data     (nxt_data_q),
    .ctl_run      (run_q),
    .ctl_clear    (clear_q),
    .acc_req      (req_q),
    .acc_addr     (addr_q),
    .acc_valid    (acc_valid),
    .acc_data     (acc_data),
    .evt_frame    (evt_frame),
    .evt_overflow (evt_overflow),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (4'd0),
    .scan_out     ()
  );

endmodule
