// ----------------------------------------------------------------------------
// pna_slice.v : analyzer slice, seven tones plus the next
// ----------------------------------------------------------------------------
module pna_slice #(
  parameter CORDIC_ITERATIONS = 12
) (
  input  wire        clk,
  // The fill checks qualify on the reset as well
  // verilator lint_off SYNCASYNCNET
  input  wire        rst_n,
  // verilator lint_on SYNCASYNCNET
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
  output reg         acc_valid,
  output reg  [63:0] acc_data,
  output reg         evt_frame,
  output reg         evt_overflow,
  input  wire        scan_en,
  // Used only once the layout stitches the chains
  // verilator lint_off UNUSEDSIGNAL
  input  wire        test_mode,
  input  wire [3:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output wire [3:0]  scan_out
);

  // Chains are stitched in the layout flow
  assign scan_out = 4'b0000;

  // --------------------------------------------------------------------------
  // Input registers
  // --------------------------------------------------------------------------
  reg        bin_frame_q;
  reg        bin_valid_q;
  reg [2:0]  bin_tone_q;
  reg [63:0] bin_data_q;
  reg        nxt_valid_q;
  reg [63:0] nxt_data_q;
  reg        ctl_run_q;
  reg        clear;
  reg        acc_req_q;
  reg [8:0]  acc_addr_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_frame_q <= 1'b0;
      bin_valid_q <= 1'b0;
      nxt_valid_q <= 1'b0;
      ctl_run_q <= 1'b0;
      clear <= 1'b0;
      acc_req_q <= 1'b0;
    end else begin
      bin_frame_q <= bin_frame;
      bin_valid_q <= bin_valid;
      nxt_valid_q <= nxt_valid;
      ctl_run_q <= ctl_run;
      clear <= ctl_clear;
      acc_req_q <= acc_req;
    end
  end

  always @(posedge clk) begin
    bin_tone_q <= bin_tone;
    bin_data_q <= bin_data;
    nxt_data_q <= nxt_data;
    acc_addr_q <= acc_addr;
  end

  // --------------------------------------------------------------------------
  // Phase path
  // --------------------------------------------------------------------------
  wire        issue_valid;
  wire        issue_close;
  wire        issue_first;
  wire [2:0]  issue_tone;
  wire        issue_channel;
  wire [15:0] issue_i;
  wire [15:0] issue_q;

  wire        phase_valid;
  wire        phase_close;
  wire        phase_first;
  wire [2:0]  phase_tone;
  wire        phase_channel;
  wire [15:0] phase;

  wire        unwrap_valid;
  wire        unwrap_close;
  wire [2:0]  unwrap_tone;
  wire        unwrap_channel;
  wire [15:0] unwrap_value;

  wire        fill_we;
  wire [8:0]  fill_addr;
  wire [31:0] fill_data;
  wire        fill_done;
  wire        fill_ready;

  pna_slice_fill u_fill (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .clear          (clear),
    .bin_frame      (bin_frame_q),
    .bin_valid      (bin_valid_q),
    .bin_tone       (bin_tone_q),
    .bin_data       (bin_data_q),
    .nxt_valid      (nxt_valid_q),
    .nxt_data       (nxt_data_q),
    .ctl_run        (ctl_run_q),
    .issue_valid    (issue_valid),
    .issue_close    (issue_close),
    .issue_first    (issue_first),
    .issue_tone     (issue_tone),
    .issue_channel  (issue_channel),
    .issue_i        (issue_i),
    .issue_q        (issue_q),
    .unwrap_valid   (unwrap_valid),
    .unwrap_close   (unwrap_close),
    .unwrap_tone    (unwrap_tone),
    .unwrap_channel (unwrap_channel),
    .unwrap_value   (unwrap_value),
    .fill_we        (fill_we),
    .fill_addr      (fill_addr),
    .fill_data      (fill_data),
    .fill_done      (fill_done),
    .fill_ready     (fill_ready)
  );

  pna_slice_cordic #(
    .CORDIC_ITERATIONS (CORDIC_ITERATIONS),
    .TAG_WIDTH         (6)
  ) u_cordic (
    .clk       (clk),
    .rst_n     (rst_n),
    .flush     (clear),
    .in_valid  (issue_valid),
    .in_tag    ({issue_close, issue_first, issue_tone, issue_channel}),
    .in_i      (issue_i),
    .in_q      (issue_q),
    .out_valid (phase_valid),
    .out_tag   ({phase_close, phase_first, phase_tone, phase_channel}),
    .out_phase (phase)
  );

  pna_slice_unwrap u_unwrap (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .flush         (clear),
    .in_valid      (phase_valid),
    .in_close      (phase_close),
    .in_first      (phase_first),
    .in_tone       (phase_tone),
    .in_channel    (phase_channel),
    .in_phase      (phase),
    .out_valid     (unwrap_valid),
    .out_close     (unwrap_close),
    .out_tone      (unwrap_tone),
    .out_channel   (unwrap_channel),
    .out_unwrapped (unwrap_value)
  );

  // --------------------------------------------------------------------------
  // Frame stores and transform
  // --------------------------------------------------------------------------
  wire        frame0_en;
  wire        frame0_we;
  wire [8:0]  frame0_addr;
  wire [31:0] frame0_wdata;
  wire [31:0] frame0_rdata;
  wire        frame1_en;
  wire        frame1_we;
  wire [8:0]  frame1_addr;
  wire [31:0] frame1_wdata;
  wire [31:0] frame1_rdata;

  wire        pp_valid;
  wire        pp_spectrum;
  wire [2:0]  pp_tone;
  wire [4:0]  pp_bin;
  wire [31:0] pp_re;
  wire [31:0] pp_im;
  wire        pp_last;
  wire        pp_clip;
  wire        pp_ready;

  pna_sram_sp_512x32 u_frame0 (
    .clk   (clk),
    .en    (frame0_en),
    .we    (frame0_we),
    .addr  (frame0_addr),
    .wdata (frame0_wdata),
    .rdata (frame0_rdata)
  );

  pna_sram_sp_512x32 u_frame1 (
    .clk   (clk),
    .en    (frame1_en),
    .we    (frame1_we),
    .addr  (frame1_addr),
    .wdata (frame1_wdata),
    .rdata (frame1_rdata)
  );

  pna_slice_fft u_fft (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .clear        (clear),
    .fill_we      (fill_we),
    .fill_addr    (fill_addr),
    .fill_data    (fill_data),
    .fill_done    (fill_done),
    .fill_ready   (fill_ready),
    .frame0_en    (frame0_en),
    .frame0_we    (frame0_we),
    .frame0_addr  (frame0_addr),
    .frame0_wdata (frame0_wdata),
    .frame0_rdata (frame0_rdata),
    .frame1_en    (frame1_en),
    .frame1_we    (frame1_we),
    .frame1_addr  (frame1_addr),
    .frame1_wdata (frame1_wdata),
    .frame1_rdata (frame1_rdata),
    .pp_valid     (pp_valid),
    .pp_spectrum  (pp_spectrum),
    .pp_tone      (pp_tone),
    .pp_bin       (pp_bin),
    .pp_re        (pp_re),
    .pp_im        (pp_im),
    .pp_last      (pp_last),
    .pp_clip      (pp_clip),
    .pp_ready     (pp_ready)
  );

  // --------------------------------------------------------------------------
  // Accumulator
  // --------------------------------------------------------------------------
  wire        acc_mem_en;
  wire        acc_mem_we;
  wire [8:0]  acc_mem_addr;
  wire [63:0] acc_mem_wdata;
  wire [63:0] acc_mem_rdata;

  wire        accum_valid;
  wire [63:0] accum_data;
  wire        accum_frame;
  wire        accum_overflow;

  pna_sram_sp_512x64 u_acc (
    .clk   (clk),
    .en    (acc_mem_en),
    .we    (acc_mem_we),
    .addr  (acc_mem_addr),
    .wdata (acc_mem_wdata),
    .rdata (acc_mem_rdata)
  );

  pna_slice_accum u_accum (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .clear         (clear),
    .fill_done     (fill_done),
    .pp_valid      (pp_valid),
    .pp_spectrum   (pp_spectrum),
    .pp_tone       (pp_tone),
    .pp_bin        (pp_bin),
    .pp_re         (pp_re),
    .pp_im         (pp_im),
    .pp_last       (pp_last),
    .pp_clip       (pp_clip),
    .pp_ready      (pp_ready),
    .acc_req       (acc_req_q),
    .acc_addr      (acc_addr_q),
    .acc_valid     (accum_valid),
    .acc_data      (accum_data),
    .evt_frame     (accum_frame),
    .evt_overflow  (accum_overflow),
    .acc_mem_en    (acc_mem_en),
    .acc_mem_we    (acc_mem_we),
    .acc_mem_addr  (acc_mem_addr),
    .acc_mem_wdata (acc_mem_wdata),
    .acc_mem_rdata (acc_mem_rdata)
  );

  // --------------------------------------------------------------------------
  // Output registers
  // --------------------------------------------------------------------------
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_valid <= 1'b0;
      evt_frame <= 1'b0;
      evt_overflow <= 1'b0;
    end else begin
      acc_valid <= accum_valid;
      evt_frame <= accum_frame;
      evt_overflow <= accum_overflow;
    end
  end

  always @(posedge clk) begin
    acc_data <= accum_data;
  end

endmodule
