// ----------------------------------------------------------------------------
// pna_slice_fft.v : frame store roles, 64-point transform and post-processing
// ----------------------------------------------------------------------------
module pna_slice_fft (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        clear,

  // Fill writes
  input  wire        fill_we,
  input  wire [8:0]  fill_addr,
  input  wire [31:0] fill_data,
  input  wire        fill_done,
  output wire        fill_ready,

  // Frame stores
  output wire        frame0_en,
  output wire        frame0_we,
  output wire [8:0]  frame0_addr,
  output wire [31:0] frame0_wdata,
  input  wire [31:0] frame0_rdata,
  output wire        frame1_en,
  output wire        frame1_we,
  output wire [8:0]  frame1_addr,
  output wire [31:0] frame1_wdata,
  input  wire [31:0] frame1_rdata,

  // Results
  output wire        pp_valid,
  output reg         pp_spectrum,
  output reg  [2:0]  pp_tone,
  output reg  [4:0]  pp_bin,
  output wire [31:0] pp_re,
  output wire [31:0] pp_im,
  output wire        pp_last,
  output wire        pp_clip,
  input  wire        pp_ready
);

  localparam QUEUE_DEPTH     = 6;

  localparam PHASE_IDLE      = 2'd0;
  localparam PHASE_TRANSFORM = 2'd1;
  localparam PHASE_POST      = 2'd2;

  // --------------------------------------------------------------------------
  // Store roles
  // --------------------------------------------------------------------------
  // Fill writes go to the store named by fill_select. A completed fill marks
  // its store full and moves fill_select to the other store, which may still
  // be in use by the engine, so fill_ready holds off the next fill until it
  // is free. fill_open marks a fill that has written but not yet finished.
  // A write in the cycle of fill_done still belongs to the completed fill.

  reg  [1:0] store_full;
  reg        fill_select;
  reg        fill_open;
  reg        transform_select;
  reg  [1:0] phase;

  wire       other_select = ~fill_select;
  wire       result_pop = pp_valid & pp_ready;
  wire       engine_done = result_pop & pp_last;
  wire       transform = (phase == PHASE_TRANSFORM);
  wire       post = (phase == PHASE_POST);
  wire       engine_busy = transform | post;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_full <= 2'b00;
      fill_select <= 1'b0;
      fill_open <= 1'b0;
    end else if (clear) begin
      store_full <= 2'b00;
      fill_open <= 1'b0;
    end else begin
      if (engine_done) begin
        store_full[transform_select] <= 1'b0;
      end
      if (fill_done) begin
        store_full[fill_select] <= 1'b1;
        fill_select <= other_select;
        fill_open <= 1'b0;
      end else if (fill_we) begin
        fill_open <= 1'b1;
      end
    end
  end

  assign fill_ready = ~store_full[fill_select] & ~(fill_open & store_full[other_select]);

  // Engine phase
  reg  [10:0] butterfly;
  reg  [1:0]  slot;

  wire [2:0]  stage = butterfly[10:8];
  wire [2:0]  tone = butterfly[7:5];
  wire [4:0]  index = butterfly[4:0];
  wire        group_end = transform & (slot == 2'd3);
  wire        transform_last = group_end & (butterfly == 11'd1537);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      transform_select <= 1'b0;
    end else if (clear) begin
      phase <= PHASE_IDLE;
    end else begin
      case (phase)
        PHASE_IDLE : begin
          if (store_full[other_select]) begin
            phase <= PHASE_TRANSFORM;
            transform_select <= other_select;
          end
        end
        PHASE_TRANSFORM : begin
          if (transform_last) begin
            phase <= PHASE_POST;
          end
        end
        default : begin
          if (engine_done) begin
            phase <= PHASE_IDLE;
          end
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Transform schedule
  // --------------------------------------------------------------------------
  // One butterfly per group of four port cycles: read top, read bottom, then
  // write the bottom and top results of the butterfly read two groups
  // earlier, ten and eleven cycles after its reads. The order is stage,
  // tone, butterfly index, so stage s + 1 of a tone is read 223 groups after
  // stage s of that tone was written. Two groups of writes only (stage 6)
  // close the transform.

  wire        read_group = transform & (stage != 3'd6);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= 2'd0;
      butterfly <= 11'd0;
    end else if (clear || !transform) begin
      slot <= 2'd0;
      butterfly <= 11'd0;
    end else begin
      slot <= slot + 2'd1;
      if (slot == 2'd3) begin
        butterfly <= butterfly + 11'd1;
      end
    end
  end

  // Pair offsets: split the index around the span bit
  wire [5:0]  span = 6'd32 >> stage;
  wire [4:0]  low_mask = span[4:0] - 5'd1;
  wire [5:0]  top_offset = {index & ~low_mask, 1'b0} | {1'b0, index & low_mask};
  wire [5:0]  bottom_offset = top_offset | span;
  wire [4:0]  twiddle_index = index << stage;

  // Write-back, two groups behind the reads
  reg  [1:0]  write_pending;
  reg  [8:0]  pending_top_address;
  reg  [8:0]  pending_bottom_address;
  reg  [8:0]  write_top_address;
  reg  [8:0]  write_bottom_address;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 2'b00;
    end else if (clear) begin
      write_pending <= 2'b00;
    end else if (group_end) begin
      write_pending <= {write_pending[0], read_group};
    end
  end

  wire        group_clock;

  pna_clock_gate u_group_gate (
    .clk     (clk),
    .enable  (group_end),
    .scan_en (scan_en),
    .gclk    (group_clock)
  );

  always @(posedge group_clock) begin
    pending_top_address <= {tone, top_offset};
    pending_bottom_address <= {tone, bottom_offset};
    write_top_address <= pending_top_address;
    write_bottom_address <= pending_bottom_address;
  end

  // --------------------------------------------------------------------------
  // Post-processing schedule
  // --------------------------------------------------------------------------
  // A step reads Z[k] and then Z[64 - k] of one tone. A step of tone t > 0
  // makes C and D of tone t - 1, two cycles of the multiplier each, so these
  // steps issue at most every four cycles, and each first reserves two queue
  // entries to keep the fixed-latency pipeline from overrunning the queue.
  // A step of tone 0 makes no result and fits between them.

  reg  [4:0]  post_bin;
  reg  [2:0]  post_tone;
  reg         post_second;
  reg         post_issued;
  reg  [1:0]  post_wait;
  reg  [3:0]  reserved;

  wire        post_nonzero = (post_tone != 3'd0);
  wire        post_credit = (reserved <= QUEUE_DEPTH - 2) & (post_wait == 2'd0);
  wire        post_step = post & ~post_issued & ~post_second & (~post_nonzero | post_credit);
  wire [5:0]  offset_bin = {1'b0, post_bin} + 6'd1;
  wire [5:0]  mirror_bin = 6'd0 - offset_bin;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      post_bin <= 5'd0;
      post_tone <= 3'd0;
      post_second <= 1'b0;
      post_issued <= 1'b0;
    end else if (clear || !post) begin
      post_bin <= 5'd0;
      post_tone <= 3'd0;
      post_second <= 1'b0;
      post_issued <= 1'b0;
    end else if (post_second) begin
      post_second <= 1'b0;
      post_tone <= post_tone + 3'd1;
      if (post_tone == 3'd7) begin
        post_bin <= post_bin + 5'd1;
        post_issued <= (post_bin == 5'd31);
      end
    end else if (post_step) begin
      post_second <= 1'b1;
    end
  end

  // Multiplier spacing
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      post_wait <= 2'd0;
    end else if (clear) begin
      post_wait <= 2'd0;
    end else if (post_step && post_nonzero) begin
      post_wait <= 2'd3;
    end else if (post_wait != 2'd0) begin
      post_wait <= post_wait - 2'd1;
    end
  end

  // Queue credits
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved <= 4'd0;
    end else if (clear) begin
      reserved <= 4'd0;
    end else if (post_step && post_nonzero) begin
      reserved <= reserved + (result_pop ? 4'd1 : 4'd2);
    end else if (result_pop) begin
      reserved <= reserved - 4'd1;
    end
  end

  // Step position, one bit per cycle after the first read
  reg  [3:1]  post_stage;
  reg  [6:1]  post_result;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      post_stage <= 3'd0;
      post_result <= 6'd0;
    end else if (clear) begin
      post_stage <= 3'd0;
      post_result <= 6'd0;
    end else begin
      post_stage <= {post_stage[2:1], post_step};
      post_result <= {post_result[5:1], post_step & post_nonzero};
    end
  end

  // --------------------------------------------------------------------------
  // Frame store ports
  // --------------------------------------------------------------------------
  wire        transform_read = read_group & ~slot[1];
  wire        transform_write = transform & write_pending[1] & slot[1];
  wire        post_read = post_step | post_second;
  wire        engine_en = transform_read | transform_write | post_read;
  wire [5:0]  post_word = post_second ? mirror_bin : offset_bin;
  wire [8:0]  post_address = {post_tone, post_word[0], post_word[1], post_word[2],
                              post_word[3], post_word[4], post_word[5]};

  reg  [8:0]  engine_address;
  reg  [31:0] engine_wdata;

  always @(*) begin
    if (!transform) begin
      engine_address = post_address;
    end else begin
      case (slot)
        2'd0    : engine_address = {tone, top_offset};
        2'd1    : engine_address = {tone, bottom_offset};
        2'd2    : engine_address = write_bottom_address;
        default : engine_address = write_top_address;
      endcase
    end
  end

  // Store mux
  wire        engine_on_first = engine_busy & ~transform_select;
  wire        engine_on_second = engine_busy & transform_select;
  wire        fill_first = fill_we & ~fill_select;
  wire        fill_second = fill_we & fill_select;

  assign frame0_en = engine_on_first ? engine_en : fill_first;
  assign frame0_we = engine_on_first ? transform_write : fill_first;
  assign frame0_addr = engine_on_first ? engine_address : fill_addr;
  assign frame0_wdata = engine_on_first ? engine_wdata : fill_data;

  assign frame1_en = engine_on_second ? engine_en : fill_second;
  assign frame1_we = engine_on_second ? transform_write : fill_second;
  assign frame1_addr = engine_on_second ? engine_address : fill_addr;
  assign frame1_wdata = engine_on_second ? engine_wdata : fill_data;

  // Read capture at the macro pins
  reg  [31:0] frame0_capture;
  reg  [31:0] frame1_capture;

  always @(posedge clk) begin
    frame0_capture <= frame0_rdata;
    frame1_capture <= frame1_rdata;
  end

  // --------------------------------------------------------------------------
  // Sum and difference
  // --------------------------------------------------------------------------
  // The butterfly adds with a carry-in of one, so bits 16:1 of the sum are
  // half(a + c). Post-processing adds without it and keeps all 17 bits:
  // A2 = (sum_re, difference_im) and conj(B2) = (sum_im, difference_re).

  reg  [31:0] first_word;

  wire [31:0] read_word = transform_select ? frame1_capture : frame0_capture;
  wire        first_load = (read_group & (slot == 2'd2)) | post_stage[2];
  wire        butterfly_load = read_group & (slot == 2'd3);
  wire        sum_load = butterfly_load | post_stage[3];

  wire        first_clock;

  pna_clock_gate u_first_gate (
    .clk     (clk),
    .enable  (first_load),
    .scan_en (scan_en),
    .gclk    (first_clock)
  );

  always @(posedge first_clock) begin
    first_word <= read_word;
  end

  wire signed [15:0] first_re = first_word[31:16];
  wire signed [15:0] first_im = first_word[15:0];
  wire signed [15:0] second_re = read_word[31:16];
  wire signed [15:0] second_im = read_word[15:0];
  wire signed [16:0] carry_in = $signed({16'd0, transform});

  wire signed [16:0] sum_re = first_re + second_re + carry_in;
  wire signed [16:0] sum_im = first_im + second_im + carry_in;
  wire signed [16:0] difference_re = first_re - second_re;
  wire signed [16:0] difference_im = first_im - second_im;

  reg  signed [16:0] current_sum_re;
  reg  signed [16:0] current_sum_im;
  reg  signed [16:0] current_difference_re;
  reg  signed [16:0] current_difference_im;
  reg  signed [16:0] previous_sum_re;
  reg  signed [16:0] previous_sum_im;
  reg  signed [16:0] previous_difference_re;
  reg  signed [16:0] previous_difference_im;

  wire        sum_clock;
  wire        previous_clock;

  pna_clock_gate u_sum_gate (
    .clk     (clk),
    .enable  (sum_load),
    .scan_en (scan_en),
    .gclk    (sum_clock)
  );

  pna_clock_gate u_previous_gate (
    .clk     (clk),
    .enable  (post_stage[3]),
    .scan_en (scan_en),
    .gclk    (previous_clock)
  );

  always @(posedge sum_clock) begin
    current_sum_re <= sum_re;
    current_sum_im <= sum_im;
    current_difference_re <= difference_re;
    current_difference_im <= difference_im;
  end

  always @(posedge previous_clock) begin
    previous_sum_re <= current_sum_re;
    previous_sum_im <= current_sum_im;
    previous_difference_re <= current_difference_re;
    previous_difference_im <= current_difference_im;
  end

  // --------------------------------------------------------------------------
  // Multiplier operands
  // --------------------------------------------------------------------------
  // Cross step: A2_t conj(B2_t) from the previous tone. Its differential
  // operands, with the current tone (t + 1) subtracted, are taken in the
  // same cycle and held, so the next step may load new sums at once.

  wire               cross_load = post_result[4];
  wire               differential_load = post_result[6];

  wire signed [16:0] cosine;
  wire signed [16:0] sine;

  pna_slice_twiddle u_twiddle (
    .index  (twiddle_index),
    .cosine (cosine),
    .sine   (sine)
  );

  reg  signed [17:0] differential_x_re;
  reg  signed [17:0] differential_x_im;
  reg  signed [17:0] differential_w_re;
  reg  signed [17:0] differential_w_im;

  wire               differential_clock;

  pna_clock_gate u_differential_gate (
    .clk     (clk),
    .enable  (cross_load),
    .scan_en (scan_en),
    .gclk    (differential_clock)
  );

  always @(posedge differential_clock) begin
    differential_x_re <= previous_sum_re - current_sum_re;
    differential_x_im <= previous_difference_im - current_difference_im;
    differential_w_re <= previous_sum_im - current_sum_im;
    differential_w_im <= previous_difference_re - current_difference_re;
  end

  reg  signed [17:0] next_x_re;
  reg  signed [17:0] next_x_im;
  reg  signed [17:0] next_w_re;
  reg  signed [17:0] next_w_im;

  always @(*) begin
    if (transform) begin
      next_x_re = {difference_re[16], difference_re};
      next_x_im = {difference_im[16], difference_im};
      next_w_re = {cosine[16], cosine};
      next_w_im = {sine[16], sine};
    end else if (differential_load) begin
      next_x_re = differential_x_re;
      next_x_im = differential_x_im;
      next_w_re = differential_w_re;
      next_w_im = differential_w_im;
    end else begin
      next_x_re = {previous_sum_re[16], previous_sum_re};
      next_x_im = {previous_difference_im[16], previous_difference_im};
      next_w_re = {previous_sum_im[16], previous_sum_im};
      next_w_im = {previous_difference_re[16], previous_difference_re};
    end
  end

  wire               operand_load = butterfly_load | cross_load | differential_load;

  // Multiplier stage valids: 1 and 2 partial products, 2 and 3 sums, 3 and
  // 4 results, real part first
  reg  [4:1]  multiply_butterfly;
  reg  [4:1]  multiply_post;

  wire [3:1]  multiply_any = multiply_butterfly[3:1] | multiply_post[3:1];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiply_butterfly <= 4'd0;
      multiply_post <= 4'd0;
    end else if (clear) begin
      multiply_butterfly <= 4'd0;
      multiply_post <= 4'd0;
    end else begin
      multiply_butterfly <= {multiply_butterfly[3:1], butterfly_load};
      multiply_post <= {multiply_post[3:1], cross_load | differential_load};
    end
  end

  reg  signed [17:0] operand_x_re;
  reg  signed [17:0] operand_x_im;
  reg  signed [17:0] operand_w_re;
  reg  signed [17:0] operand_w_im;
  reg  signed [17:0] first_factor;
  reg  signed [17:0] second_factor;

  wire               operand_clock;
  wire               factor_clock;

  pna_clock_gate u_operand_gate (
    .clk     (clk),
    .enable  (operand_load),
    .scan_en (scan_en),
    .gclk    (operand_clock)
  );

  pna_clock_gate u_factor_gate (
    .clk     (clk),
    .enable  (operand_load | multiply_any[1]),
    .scan_en (scan_en),
    .gclk    (factor_clock)
  );

  always @(posedge operand_clock) begin
    operand_x_re <= next_x_re;
    operand_x_im <= next_x_im;
    operand_w_re <= next_w_re;
    operand_w_im <= next_w_im;
  end

  // The real part x_re w_re + x_im (-w_im) is formed first and the
  // imaginary part x_re w_im + x_im w_re in the next cycle, so the factors
  // are loaded, then swapped.
  always @(posedge factor_clock) begin
    if (operand_load) begin
      first_factor <= next_w_re;
      second_factor <= 18'sd0 - next_w_im;
    end else begin
      first_factor <= operand_w_im;
      second_factor <= operand_w_re;
    end
  end

  // --------------------------------------------------------------------------
  // Complex multiply
  // --------------------------------------------------------------------------
  wire signed [36:0] product;

  pna_slice_cmul u_cmul (
    .clk           (clk),
    .scan_en       (scan_en),
    .first_enable  (multiply_any[1] | multiply_any[2]),
    .second_enable (multiply_any[2] | multiply_any[3]),
    .round         (multiply_butterfly[1] | multiply_butterfly[2]),
    .x_re          (operand_x_re),
    .x_im          (operand_x_im),
    .first_factor  (first_factor),
    .second_factor (second_factor),
    .product       (product)
  );

  // --------------------------------------------------------------------------
  // Butterfly bottom, rounded and saturated to 16 bits
  // --------------------------------------------------------------------------
  reg  [15:0] bottom_re;
  reg  [15:0] bottom_im;
  reg  [31:0] top_word;

  wire [15:0] bottom_part;

  assign bottom_part = (product[36:31] == {6{product[36]}}) ? product[31:16] : {product[36], {15{~product[36]}}};

  always @(posedge clk) begin
    if (multiply_butterfly[3]) begin
      bottom_re <= bottom_part;
    end
    if (multiply_butterfly[4]) begin
      bottom_im <= bottom_part;
    end
  end

  // The top result waits a group, as its sums are replaced by the next
  // butterfly before the write slot.
  always @(posedge group_clock) begin
    top_word <= {current_sum_re[16:1], current_sum_im[16:1]};
  end

  always @(*) begin
    if (slot[0]) begin
      engine_wdata = top_word;
    end else begin
      engine_wdata = {bottom_re, bottom_im};
    end
  end

  // --------------------------------------------------------------------------
  // Results, clipped to 32 bits
  // --------------------------------------------------------------------------
  reg  [31:0] result_re;
  reg         result_re_clipped;

  wire        clipped = (product[36:31] != {6{product[36]}});
  wire [31:0] result_part = clipped ? {product[36], {31{~product[36]}}} : product[31:0];

  wire        result_clock;

  pna_clock_gate u_result_gate (
    .clk     (clk),
    .enable  (multiply_post[3]),
    .scan_en (scan_en),
    .gclk    (result_clock)
  );

  always @(posedge result_clock) begin
    result_re <= result_part;
    result_re_clipped <= clipped;
  end

  wire [64:0] queue_head;

  pna_slice_result_queue #(
    .WIDTH (65),
    .DEPTH (QUEUE_DEPTH)
  ) u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .clear     (clear),
    .push      (multiply_post[4]),
    .push_data ({result_re_clipped | clipped, result_part, result_re}),
    .pop       (result_pop),
    .not_empty (pp_valid),
    .head      (queue_head)
  );

  assign pp_re = queue_head[31:0];
  assign pp_im = queue_head[63:32];
  assign pp_clip = queue_head[64];

  // Result address, in issue order: bin, tone, then C before D
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pp_spectrum <= 1'b0;
      pp_tone <= 3'd0;
      pp_bin <= 5'd0;
    end else if (clear) begin
      pp_spectrum <= 1'b0;
      pp_tone <= 3'd0;
      pp_bin <= 5'd0;
    end else if (result_pop) begin
      pp_spectrum <= ~pp_spectrum;
      if (pp_spectrum && pp_tone == 3'd6) begin
        pp_tone <= 3'd0;
        pp_bin <= pp_bin + 5'd1;
      end else if (pp_spectrum) begin
        pp_tone <= pp_tone + 3'd1;
      end
    end
  end

  assign pp_last = pp_spectrum & (pp_tone == 3'd6) & (pp_bin == 5'd31);

endmodule
