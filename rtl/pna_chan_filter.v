// ----------------------------------------------------------------------------
// pna_chan_filter.v : 32-branch polyphase filter bank, both channels
// ----------------------------------------------------------------------------
module pna_chan_filter (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        odd_cycle,

  input  wire        frame_start,
  input  wire [2:0]  frame_number,
  input  wire        frame_set,
  input  wire        frame_valid,
  output reg         busy,

  output wire        coef_read,
  output wire [6:0]  coef_read_address,
  input  wire [31:0] coef_rdata,

  output reg         delay_rd_en,
  output reg  [7:0]  delay_rd_addr,
  input  wire [31:0] delay_a_rd_data,
  input  wire [31:0] delay_b_rd_data,

  output wire        branch_valid,
  output wire [6:0]  branch_address,
  output wire [31:0] branch_data,
  output wire        transform_request,
  output wire        transform_region
);

  // --------------------------------------------------------------------------
  // Read sequence
  // --------------------------------------------------------------------------

  // Cycle c of a frame reads tap k = c[2:1] of branch p = {c[6:3], c[0]}, so
  // branches 2j and 2j+1 alternate and share one coefficient word, which is
  // read in the odd cycle before the pair of taps.
  reg [6:0] slot;
  reg [2:0] tap_base;
  reg       set;
  reg       region;
  reg       valid;

  wire [1:0] tap    = slot[2:1];
  wire [4:0] branch = {slot[6:3], slot[0]};

  wire [5:0] word_index = slot[6:1] + 6'd1;

  assign coef_read         = frame_start | (busy & slot[0] & (slot != 7'd127));
  assign coef_read_address = frame_start ? {frame_set, 6'd0} : {set, word_index[1:0], word_index[5:2]};

  // read flags: first tap, last tap, odd branch, first pair
  reg [3:0] flags_0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy          <= 1'b0;
      slot          <= 7'd0;
      tap_base      <= 3'd0;
      set           <= 1'b0;
      region        <= 1'b0;
      valid         <= 1'b0;
      delay_rd_en   <= 1'b0;
      delay_rd_addr <= 8'd0;
      flags_0       <= 4'd0;
    end else begin
      if (frame_start) begin
        busy     <= 1'b1;
        slot     <= 7'd0;
        tap_base <= frame_number + 3'd5;
        set      <= frame_set;
        region   <= ~region;
        valid    <= frame_valid;
      end else if (busy) begin
        slot <= slot + 7'd1;
        if (slot == 7'd127)
          busy <= 1'b0;
      end

      delay_rd_en <= busy;
      if (busy) begin
        delay_rd_addr <= {tap_base + {1'b0, tap}, branch};
        flags_0       <= {tap == 2'd0, tap == 2'd3, slot[0], slot[6:3] == 4'd0};
      end else begin
        flags_0       <= 4'd0;
      end
    end
  end

  // a new frame may only start in the last read cycle of the previous one
  always @(posedge clk) begin
    if (rst_n)
      assert (!(frame_start && busy && slot != 7'd127));
  end

  // flags follow the data: address, SRAM output, multiply, accumulate
  reg [3:0] flags_1;
  reg [3:0] flags_2;
  reg [3:0] flags_3;
  reg [2:0] flags_4;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flags_1 <= 4'd0;
      flags_2 <= 4'd0;
      flags_3 <= 4'd0;
      flags_4 <= 3'd0;
    end else begin
      flags_1 <= flags_0;
      flags_2 <= flags_1;
      flags_3 <= flags_2;
      flags_4 <= flags_3[2:0];
    end
  end

  // --------------------------------------------------------------------------
  // Multiply and accumulate
  // --------------------------------------------------------------------------

  // read captures
  reg [31:0] sample_a;
  reg [31:0] sample_b;
  reg [31:0] coef_word;

  always @(posedge clk) begin
    sample_a  <= delay_a_rd_data;
    sample_b  <= delay_b_rd_data;
    coef_word <= coef_rdata;
  end

  // The word is captured in an odd cycle, its low coefficient used in the
  // next cycle and its high one in the cycle after.
  reg [15:0] coef_high;
  reg signed [15:0] coefficient;

  always @(posedge clk) begin
    if (odd_cycle)
      coef_high <= coef_word[31:16];
    coefficient <= odd_cycle ? coef_word[15:0] : coef_high;
  end

  // products
  reg signed [31:0] product_a_re;
  reg signed [31:0] product_a_im;
  reg signed [31:0] product_b_re;
  reg signed [31:0] product_b_im;

  always @(posedge clk) begin
    product_a_re <= $signed(sample_a[31:16]) * coefficient;
    product_a_im <= $signed(sample_a[15:0]) * coefficient;
    product_b_re <= $signed(sample_b[31:16]) * coefficient;
    product_b_im <= $signed(sample_b[15:0]) * coefficient;
  end

  // Two accumulators per part, one for each branch of the pair. The first
  // tap starts from 2^14, which is the rounding constant of the output.
  reg signed [33:0] sum_a_re [0:1];
  reg signed [33:0] sum_a_im [0:1];
  reg signed [33:0] sum_b_re [0:1];
  reg signed [33:0] sum_b_im [0:1];

  wire first_tap = flags_3[3];

  always @(posedge clk) begin
    sum_a_re[0] <= (first_tap ? 34'sd16384 : sum_a_re[1]) + {{2{product_a_re[31]}}, product_a_re};
    sum_a_im[0] <= (first_tap ? 34'sd16384 : sum_a_im[1]) + {{2{product_a_im[31]}}, product_a_im};
    sum_b_re[0] <= (first_tap ? 34'sd16384 : sum_b_re[1]) + {{2{product_b_re[31]}}, product_b_re};
    sum_b_im[0] <= (first_tap ? 34'sd16384 : sum_b_im[1]) + {{2{product_b_im[31]}}, product_b_im};
    sum_a_re[1] <= sum_a_re[0];
    sum_a_im[1] <= sum_a_im[0];
    sum_b_re[1] <= sum_b_re[0];
    sum_b_im[1] <= sum_b_im[0];
  end

  // --------------------------------------------------------------------------
  // Branch outputs
  // --------------------------------------------------------------------------

  // y = sat16(acc >> 15)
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

  wire [15:0] y_a_re = saturate(sum_a_re[0][33:15]);
  wire [15:0] y_a_im = saturate(sum_a_im[0][33:15]);
  wire [15:0] y_b_re = saturate(sum_b_re[0][33:15]);
  wire [15:0] y_b_im = saturate(sum_b_im[0][33:15]);

  // Each branch pair is held until its four words have been written, one in
  // every even cycle, so the banks load once in eight cycles.
  wire last_tap   = flags_4[2];
  wire odd_branch = flags_4[1];
  wire first_pair = flags_4[0];

  wire even_clock;
  wire odd_clock;

  pna_clock_gate u_even_gate (
    .clk     (clk),
    .enable  (last_tap & ~odd_branch),
    .scan_en (scan_en),
    .gclk    (even_clock)
  );

  pna_clock_gate u_odd_gate (
    .clk     (clk),
    .enable  (last_tap & odd_branch),
    .scan_en (scan_en),
    .gclk    (odd_clock)
  );

  reg [63:0] even_pair;
  reg [63:0] odd_pair;

  always @(posedge even_clock) begin
    even_pair <= {y_b_re, y_b_im, y_a_re, y_a_im};
  end

  always @(posedge odd_clock) begin
    odd_pair <= {y_b_re, y_b_im, y_a_re, y_a_im};
  end

  // --------------------------------------------------------------------------
  // Buffer writes
  // --------------------------------------------------------------------------

  // Word w of a frame is channel w[0] of branch w[5:1], offered in the odd
  // cycle ahead of its even write slot.
  reg       writing;
  reg [5:0] word;
  reg       write_region;
  reg       write_valid;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writing      <= 1'b0;
      word         <= 6'd0;
      write_region <= 1'b0;
      write_valid  <= 1'b0;
    end else begin
      if (last_tap && !odd_branch && first_pair) begin
        writing      <= 1'b1;
        word         <= 6'd0;
        write_region <= region;
        write_valid  <= valid;
      end else if (writing && odd_cycle) begin
        word <= word + 6'd1;
        if (word == 6'd63)
          writing <= 1'b0;
      end
    end
  end

  wire [63:0] pair_words = word[1] ? odd_pair : even_pair;

  assign branch_valid      = writing & odd_cycle;
  assign branch_address    = {write_region, word[0], word[5:1]};
  assign branch_data       = word[0] ? pair_words[63:32] : pair_words[31:0];

  // The request goes with the first channel B word. Reading a word every
  // two cycles from the next even cycle, the transform then reaches branch 31
  // of channel A just after it is written.
  assign transform_request = branch_valid & write_valid & (word == 6'd32);
  assign transform_region  = write_region;

endmodule
