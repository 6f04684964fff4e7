// ----------------------------------------------------------------------------
// pna_slice_unwrap.v : phase unwrap for 8 tones by 2 channels
// ----------------------------------------------------------------------------
module pna_slice_unwrap (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        flush,

  input  wire        in_valid,
  input  wire        in_close,
  input  wire        in_first,
  input  wire [2:0]  in_tone,
  input  wire        in_channel,
  input  wire [15:0] in_phase,

  output reg         out_valid,
  output reg         out_close,
  output reg  [2:0]  out_tone,
  output reg         out_channel,
  output reg  [15:0] out_unwrapped
);

  // --------------------------------------------------------------------------
  // State read and phase step
  // --------------------------------------------------------------------------
  wire [15:0] previous  [0:15];
  wire [15:0] unwrapped [0:15];
  wire [3:0]  in_state = {in_tone, in_channel};
  wire [15:0] in_step  = in_phase - previous[in_state];

  reg         step_valid;
  reg         step_close;
  reg         step_first;
  reg  [2:0]  step_tone;
  reg         step_channel;
  reg  [15:0] step_phase;
  reg  [15:0] step_delta;
  reg  [15:0] step_total;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
      step_close <= 1'b0;
      step_first <= 1'b0;
      step_tone <= 3'd0;
      step_channel <= 1'b0;
    end else begin
      step_valid <= in_valid & ~flush;
      step_close <= in_close;
      step_first <= in_first;
      step_tone <= in_tone;
      step_channel <= in_channel;
    end
  end

  always @(posedge clk) begin
    step_phase <= in_phase;
    step_delta <= in_step;
    step_total <= unwrapped[in_state];
  end

  // --------------------------------------------------------------------------
  // Saturating sum
  // --------------------------------------------------------------------------
  wire [16:0] sum = {step_total[15], step_total} + {step_delta[15], step_delta};
  reg  [15:0] result;

  always @(*) begin
    if (step_first)
      result = 16'd0;
    else if (sum[16] != sum[15])
      result = {sum[16], {15{~sum[16]}}};
    else
      result = sum[15:0];
  end

  // --------------------------------------------------------------------------
  // State registers, one gated bank per tone and channel
  // --------------------------------------------------------------------------
  // A state is read one cycle before it is written, with no forwarding.
  // This is safe because A and B tokens alternate, so two tokens of one
  // state are always at least two cycles apart.
  wire       step_state_valid = step_valid & ~step_close & ~flush;
  wire [3:0] step_state = {step_tone, step_channel};

  genvar s;
  generate
    for (s = 0; s < 16; s = s + 1) begin : g_state
      wire       state_clk;
      reg [15:0] previous_q;
      reg [15:0] unwrapped_q;

      pna_clock_gate u_gate (
        .clk     (clk),
        .enable  (step_state_valid && step_state == s),
        .scan_en (scan_en),
        .gclk    (state_clk)
      );

      always @(posedge state_clk or negedge rst_n) begin
        if (!rst_n) begin
          previous_q <= 16'd0;
          unwrapped_q <= 16'd0;
        end else begin
          previous_q <= step_phase;
          unwrapped_q <= result;
        end
      end

      assign previous[s]  = previous_q;
      assign unwrapped[s] = unwrapped_q;
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_close <= 1'b0;
      out_tone <= 3'd0;
      out_channel <= 1'b0;
    end else begin
      out_valid <= step_valid & ~flush;
      out_close <= step_close;
      out_tone <= step_tone;
      out_channel <= step_channel;
    end
  end

  always @(posedge clk) begin
    out_unwrapped <= result;
  end

endmodule
