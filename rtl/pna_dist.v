// ----------------------------------------------------------------------------
// pna_dist.v : tone bins to the four slices
// ----------------------------------------------------------------------------
module pna_dist (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  input  wire         out_frame,
  input  wire         out_valid,
  input  wire [4:0]   out_bin,
  input  wire [63:0]  out_data,

  output wire [3:0]   bin_frame,
  output wire [3:0]   bin_valid,
  output wire [11:0]  bin_tone,
  output wire [255:0] bin_data,
  output wire [2:0]   nxt_valid,
  output wire [191:0] nxt_data
);

  // --------------------------------------------------------------------------
  // Tone map
  // --------------------------------------------------------------------------

  // Bin b sits at b mod 32, so adding 14 modulo 32 gives the tone directly
  // and puts the four dropped bins at 28 to 31. The local tone is tone minus
  // 7 x group, which modulo 8 is tone plus group.
  wire [4:0] tone;
  wire       tone_kept;
  wire [1:0] group;
  wire [2:0] local_tone;

  assign tone       = out_bin + 5'd14;
  assign tone_kept  = (tone < 5'd28);
  assign group      = (tone >= 5'd21) ? 2'd3 : (tone >= 5'd14) ? 2'd2 : (tone >= 5'd7) ? 2'd1 : 2'd0;
  assign local_tone = tone[2:0] + {1'b0, group};

  // --------------------------------------------------------------------------
  // Slice beats
  // --------------------------------------------------------------------------

  genvar s;

  generate
    for (s = 0; s < 4; s = s + 1) begin : g_bin
      wire       hit;
      wire       beat_clk;
      reg        frame_q;
      reg        valid_q;
      reg [2:0]  tone_q;
      reg [63:0] data_q;

      assign hit = out_valid && tone_kept && (group == s);

      pna_clock_gate u_gate (
        .clk     (clk),
        .enable  (hit),
        .scan_en (scan_en),
        .gclk    (beat_clk)
      );

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          frame_q <= 1'b0;
          valid_q <= 1'b0;
        end else begin
          frame_q <= out_frame;
          valid_q <= hit;
        end
      end

      always @(posedge beat_clk or negedge rst_n) begin
        if (!rst_n) begin
          tone_q <= 3'd0;
        end else begin
          tone_q <= local_tone;
        end
      end

      always @(posedge beat_clk) begin
        data_q <= out_data;
      end

      assign bin_frame[s]          = frame_q;
      assign bin_valid[s]          = valid_q;
      assign bin_tone[3*s +: 3]    = tone_q;
      assign bin_data[64*s +: 64]  = data_q;
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Next-group beats
  // --------------------------------------------------------------------------

  // Slice s takes local tone 0 of slice s+1. Slice 3 has no next group and
  // its inputs are tied off in pna_core.
  generate
    for (s = 0; s < 3; s = s + 1) begin : g_nxt
      wire       hit;
      wire       beat_clk;
      reg        valid_q;
      reg [63:0] data_q;

      assign hit = out_valid && tone_kept && (group == s + 1) && (local_tone == 3'd0);

      pna_clock_gate u_gate (
        .clk     (clk),
        .enable  (hit),
        .scan_en (scan_en),
        .gclk    (beat_clk)
      );

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          valid_q <= 1'b0;
        end else begin
          valid_q <= hit;
        end
      end

      always @(posedge beat_clk) begin
        data_q <= out_data;
      end

      assign nxt_valid[s]         = valid_q;
      assign nxt_data[64*s +: 64] = data_q;
    end
  endgenerate

endmodule
