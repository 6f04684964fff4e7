// ----------------------------------------------------------------------------
// pna_slice_fill.v : frame tracking, beat issue and frame store fill
// ----------------------------------------------------------------------------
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

  output reg         issue_valid,
  output reg         issue_close,
  output reg         issue_first,
  output reg  [2:0]  issue_tone,
  output reg         issue_channel,
  output reg  [15:0] issue_i,
  output reg  [15:0] issue_q,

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

  // --------------------------------------------------------------------------
  // Strobe and beat capture
  // --------------------------------------------------------------------------
  // Every queued beat carries the parity of its frame, so the issue side can
  // tell the beats of the frame it is working on from those of the next.
  reg         input_frame;
  reg         strobe_pending;
  reg         strobe_run;

  reg         nxt_full;
  reg         nxt_frame;
  reg  [63:0] nxt_beat;

  wire        strobe_open;
  wire        bin_pop;
  wire        nxt_pop;
  wire        nxt_load = nxt_valid & (~nxt_full | nxt_pop);

  wire        bin_not_empty;
  wire        bin_full;
  wire [67:0] bin_head;
  wire        bin_head_frame = bin_head[67];
  wire [2:0]  bin_head_tone  = bin_head[66:64];
  wire [63:0] bin_head_beat  = bin_head[63:0];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_frame <= 1'b0;
      strobe_pending <= 1'b0;
      strobe_run <= 1'b0;
    end else if (clear) begin
      strobe_pending <= 1'b0;
    end else if (bin_frame) begin
      input_frame <= ~input_frame;
      strobe_pending <= 1'b1;
      strobe_run <= ctl_run;
    end else if (strobe_open) begin
      strobe_pending <= 1'b0;
    end
  end

  pna_slice_beat_queue #(
    .WIDTH         (68),
    .POINTER_WIDTH (3)
  ) u_bin_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .flush     (clear),
    .push      (bin_valid),
    .push_data ({input_frame, bin_tone, bin_data}),
    .pop       (bin_pop),
    .not_empty (bin_not_empty),
    .full      (bin_full),
    .head      (bin_head)
  );

  // At most one next-tone beat arrives per frame, and it is issued ahead of
  // the bin beats, so one holding register is enough.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nxt_full <= 1'b0;
      nxt_frame <= 1'b0;
    end else if (clear) begin
      nxt_full <= 1'b0;
    end else if (nxt_load) begin
      nxt_full <= 1'b1;
      nxt_frame <= input_frame;
    end else if (nxt_pop) begin
      nxt_full <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (nxt_load)
      nxt_beat <= nxt_data;
  end

  // --------------------------------------------------------------------------
  // Issue to the CORDIC
  // --------------------------------------------------------------------------
  reg        frame;
  reg        frame_open;
  reg        frame_filled;
  reg [3:0]  beat_count;
  reg [5:0]  frame_index;
  reg        fill_active;
  reg        done_pending;
  reg        done_seen;
  reg        second_half;
  reg        second_from_nxt;
  reg        write_done;

  wire nxt_current  = nxt_full & (nxt_frame == frame);
  wire bin_current  = bin_not_empty & (bin_head_frame == frame);
  wire beat_current = nxt_current | bin_current;
  wire frame_active = frame_open & frame_filled;

  wire send_b       = second_half;
  wire send_close   = ~second_half & frame_active & ((beat_count == 4'd8) | (strobe_pending & ~beat_current));
  wire send_a       = ~second_half & ~send_close & frame_active & beat_current;
  wire drop_beat    = ~second_half & ~send_close & ~frame_active & beat_current;

  // A new fill waits until the second cycle after the previous fill_done,
  // so that fill_ready from the transform engine has followed it.
  wire start_blocked = strobe_run & ~fill_active & done_pending;
  assign strobe_open = ~second_half & ~send_close & ~beat_current & strobe_pending & ~start_blocked;
  wire fill_start    = strobe_open & strobe_run & ~fill_active & fill_ready;

  assign nxt_pop = (send_b & second_from_nxt) | (drop_beat & nxt_current);
  assign bin_pop = (send_b & ~second_from_nxt) | (drop_beat & ~nxt_current);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame <= 1'b0;
      frame_open <= 1'b0;
      frame_filled <= 1'b0;
      beat_count <= 4'd0;
      frame_index <= 6'd0;
      fill_active <= 1'b0;
      done_pending <= 1'b0;
      done_seen <= 1'b0;
      second_half <= 1'b0;
      second_from_nxt <= 1'b0;
    end else if (clear) begin
      frame <= input_frame;
      frame_open <= 1'b0;
      frame_filled <= 1'b0;
      beat_count <= 4'd0;
      frame_index <= 6'd0;
      fill_active <= 1'b0;
      done_pending <= 1'b0;
      done_seen <= 1'b0;
      second_half <= 1'b0;
    end else begin
      done_seen <= write_done;
      if (done_seen)
        done_pending <= 1'b0;

      if (send_b)
        second_half <= 1'b0;

      if (send_a) begin
        second_half <= 1'b1;
        second_from_nxt <= nxt_current;
        beat_count <= beat_count + 1'b1;
      end

      if (send_close) begin
        frame_open <= 1'b0;
        frame_index <= frame_index + 1'b1;
        if (frame_index == 6'd63) begin
          fill_active <= 1'b0;
          done_pending <= 1'b1;
        end
      end

      if (strobe_open) begin
        frame <= ~frame;
        frame_open <= 1'b1;
        frame_filled <= fill_active | fill_start;
        beat_count <= 4'd0;
        if (fill_start) begin
          fill_active <= 1'b1;
          frame_index <= 6'd0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Issue register
  // --------------------------------------------------------------------------
  wire [31:0] channel_a_word = nxt_current ? nxt_beat[31:0] : bin_head_beat[31:0];
  wire [31:0] channel_b_word = second_from_nxt ? nxt_beat[63:32] : bin_head_beat[63:32];
  wire [2:0]  current_tone   = nxt_current ? 3'd7 : bin_head_tone;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_close <= 1'b0;
      issue_first <= 1'b0;
      issue_tone <= 3'd0;
      issue_channel <= 1'b0;
    end else begin
      issue_valid <= ~clear & (send_b | send_a | send_close);
      issue_close <= send_close;
      issue_first <= frame_index == 6'd0;
      issue_channel <= send_b;
      if (send_a)
        issue_tone <= current_tone;
    end
  end

  always @(posedge clk) begin
    if (send_a) begin
      issue_i <= channel_a_word[31:16];
      issue_q <= channel_a_word[15:0];
    end else if (send_b) begin
      issue_i <= channel_b_word[31:16];
      issue_q <= channel_b_word[15:0];
    end
  end

  // --------------------------------------------------------------------------
  // Frame store writer
  // --------------------------------------------------------------------------
  reg  [5:0]  write_frame;
  reg         tone7_written;
  reg  [15:0] channel_a;
  reg         write_enable;
  reg  [8:0]  write_address;
  reg  [31:0] write_data;

  wire write_pair = unwrap_valid & ~unwrap_close & unwrap_channel;
  wire write_zero = unwrap_valid & unwrap_close & ~tone7_written;
  wire frame_end  = unwrap_valid & unwrap_close;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_frame <= 6'd0;
      tone7_written <= 1'b0;
      write_enable <= 1'b0;
      write_done <= 1'b0;
    end else if (clear) begin
      write_frame <= 6'd0;
      tone7_written <= 1'b0;
      write_enable <= 1'b0;
      write_done <= 1'b0;
    end else begin
      write_enable <= write_pair | write_zero;
      write_done <= frame_end & (write_frame == 6'd63);
      if (write_pair && unwrap_tone == 3'd7)
        tone7_written <= 1'b1;
      if (frame_end) begin
        tone7_written <= 1'b0;
        write_frame <= write_frame + 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    if (unwrap_valid && !unwrap_close && !unwrap_channel)
      channel_a <= unwrap_value;
    if (write_pair) begin
      write_address <= {unwrap_tone, write_frame};
      write_data <= {channel_a, unwrap_value};
    end else if (write_zero) begin
      write_address <= {3'd7, write_frame};
      write_data <= 32'd0;
    end
  end

  // Nothing reaches the transform engine in the cycle of a clear, which
  // frees both stores in that cycle.
  assign fill_we   = write_enable & ~clear;
  assign fill_done = write_done & ~clear;
  assign fill_addr = write_address;
  assign fill_data = write_data;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  // The queue depth and the single pending strobe rely on strobes at least
  // 128 cycles apart, the channelizer frame period.
  always @(posedge clk) begin
    if (rst_n && !clear) begin
      assert (!(bin_valid && bin_full && !bin_pop));
      assert (!(nxt_valid && !nxt_load));
      assert (!(bin_frame && strobe_pending && !strobe_open));
    end
  end

endmodule
