// ----------------------------------------------------------------------------
// pna_chan_xbuf.v : transform buffer schedule and bin pairing
// ----------------------------------------------------------------------------
module pna_chan_xbuf (
  input  wire               clk,
  input  wire               rst_n,
  input  wire               scan_en,
  input  wire               odd_cycle,

  input  wire               branch_valid,
  input  wire [6:0]         branch_address,
  input  wire [31:0]        branch_data,
  input  wire               transform_request,
  input  wire               transform_region,

  output wire               transform_step,
  output reg  [5:0]         transform_position,
  output reg  [31:0]        transform_sample,
  input  wire signed [19:0] result_re,
  input  wire signed [19:0] result_im,

  output reg                out_frame,
  output reg                out_valid,
  output reg  [4:0]         out_bin,
  output reg  [63:0]        out_data,
  output reg                frame_toggle,

  output reg                xform_wr_en,
  output reg  [7:0]         xform_wr_addr,
  output reg  [31:0]        xform_wr_data,
  output reg                xform_rd_en,
  output reg  [7:0]         xform_rd_addr,
  input  wire [31:0]        xform_rd_data
);

  // --------------------------------------------------------------------------
  // Transform sequencer
  // --------------------------------------------------------------------------

  // Buffer words: 0-127 branch outputs {region, channel, branch},
  // 128-159 channel A bins by output position.
  reg       running;
  reg       input_active;
  reg       input_region;
  reg       request_pending;
  reg       request_region;
  reg       output_pending;
  reg       result_valid;
  reg [5:0] result_position;

  assign transform_step = running & ~odd_cycle;

  // A frame enters only on a 64-sample boundary of a running pipeline, so a
  // frame still draining is never cut. An idle pipeline restarts at once.
  wire request_now   = transform_request | request_pending;
  wire region_now    = transform_request ? transform_region : request_region;
  wire frame_start   = odd_cycle & request_now & (~running | (transform_position == 6'd63));
  wire input_read    = odd_cycle & input_active;
  wire [5:0] read_index = transform_position + 6'd1;

  // the last stage reaches output position 0 of a frame 38 steps after the
  // first stage takes its first sample
  wire       first_output = transform_position == 6'd38;
  wire       next_valid   = first_output ? output_pending : result_valid;
  wire [5:0] next_position = transform_position - 6'd38;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running            <= 1'b0;
      transform_position <= 6'd0;
      input_active       <= 1'b0;
      input_region       <= 1'b0;
      request_pending    <= 1'b0;
      request_region     <= 1'b0;
      output_pending     <= 1'b0;
      result_valid       <= 1'b0;
      result_position    <= 6'd0;
    end else begin
      if (frame_start) begin
        running         <= 1'b1;
        input_active    <= 1'b1;
        input_region    <= region_now;
        request_pending <= 1'b0;
        output_pending  <= 1'b1;
        if (!running)
          transform_position <= 6'd63;
      end else begin
        if (transform_request) begin
          request_pending <= 1'b1;
          request_region  <= transform_region;
        end
        if (input_read && transform_position == 6'd62)
          input_active <= 1'b0;
      end

      if (transform_step) begin
        transform_position <= transform_position + 6'd1;
        result_valid       <= next_valid;
        result_position    <= next_position;
        if (first_output)
          output_pending <= 1'b0;
        if (!input_active && !(output_pending && !first_output) && !next_valid)
          running <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Bin scaling and pairing
  // --------------------------------------------------------------------------

  // X = sat16((V + 2) >> 2)
  function [15:0] saturate;
    input signed [18:0] value;
    begin
      if (value > 19'sd32767)
        saturate = 16'h7fff;
      else if (value < -19'sd32768)
        saturate = 16'h8000;
      else
        saturate = value[15:0];
    end
  endfunction

  // verilator lint_off UNUSEDSIGNAL
  wire signed [20:0] round_re = result_re + 21'sd2;
  wire signed [20:0] round_im = result_im + 21'sd2;
  // verilator lint_on UNUSEDSIGNAL

  wire [15:0] bin_re = saturate(round_re[20:2]);
  wire [15:0] bin_im = saturate(round_im[20:2]);

  // The result registers change only at step edges, so these hold one
  // position for the even cycle after a step and the odd cycle after that.
  reg [31:0] scaled;
  reg        scaled_valid;
  reg [5:0]  scaled_position;

  always @(posedge clk) begin
    scaled <= {bin_re, bin_im};
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scaled_valid    <= 1'b0;
      scaled_position <= 6'd0;
    end else begin
      scaled_valid    <= result_valid;
      scaled_position <= result_position;
    end
  end

  // channel A bins go back to the buffer, channel B bins fetch their partner
  wire result_write = ~odd_cycle & scaled_valid & ~scaled_position[5];
  wire pairing_read = transform_step & next_valid & next_position[5];
  wire beat         = odd_cycle & scaled_valid & scaled_position[5];
  wire frame_mark   = ~odd_cycle & scaled_valid & (scaled_position == 6'd32);

  // --------------------------------------------------------------------------
  // Buffer ports
  // --------------------------------------------------------------------------

  // Port A writes branch words in even cycles and channel A bins in odd
  // cycles, port B reads transform samples in even cycles and partners in
  // odd cycles. Each request is registered in the cycle before its slot.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      xform_wr_en   <= 1'b0;
      xform_wr_addr <= 8'd0;
      xform_rd_en   <= 1'b0;
      xform_rd_addr <= 8'd0;
    end else begin
      xform_wr_en <= branch_valid | result_write;
      if (branch_valid)
        xform_wr_addr <= {1'b0, branch_address};
      else if (result_write)
        xform_wr_addr <= {3'b100, scaled_position[4:0]};

      xform_rd_en <= frame_start | input_read | pairing_read;
      if (frame_start)
        xform_rd_addr <= {1'b0, region_now, 6'd0};
      else if (input_read)
        xform_rd_addr <= {1'b0, input_region, read_index};
      else if (pairing_read)
        xform_rd_addr <= {3'b100, next_position[4:0]};
    end
  end

  always @(posedge clk) begin
    if (branch_valid)
      xform_wr_data <= branch_data;
    else if (result_write)
      xform_wr_data <= scaled;
  end

  // read capture
  always @(posedge clk) begin
    transform_sample <= xform_rd_data;
  end

  // --------------------------------------------------------------------------
  // Output beats
  // --------------------------------------------------------------------------

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_frame    <= 1'b0;
      out_valid    <= 1'b0;
      out_bin      <= 5'd0;
      frame_toggle <= 1'b0;
    end else begin
      out_frame <= frame_mark;
      out_valid <= beat;
      if (beat)
        out_bin <= {scaled_position[0], scaled_position[1], scaled_position[2], scaled_position[3], scaled_position[4]};
      if (frame_mark)
        frame_toggle <= ~frame_toggle;
    end
  end

  wire beat_clock;

  pna_clock_gate u_beat_gate (
    .clk     (clk),
    .enable  (beat),
    .scan_en (scan_en),
    .gclk    (beat_clock)
  );

  always @(posedge beat_clock) begin
    out_data <= {scaled, transform_sample};
  end

  // --------------------------------------------------------------------------
  // Schedule checks
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(branch_valid && result_write));
      assert (!(branch_valid && !odd_cycle));
      assert (!((frame_start || input_read) && pairing_read));
      assert (!(pairing_read && odd_cycle));
      assert (!(transform_request && request_pending));
    end
  end

endmodule
