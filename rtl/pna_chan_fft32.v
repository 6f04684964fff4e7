// ----------------------------------------------------------------------------
// pna_chan_fft32.v : 32-point radix-2^2 single-delay-feedback transform
// ----------------------------------------------------------------------------
module pna_chan_fft32 (
  input  wire               clk,
  input  wire               scan_en,
  input  wire               step,
  input  wire               odd_cycle,
  input  wire [5:0]         position,
  input  wire [31:0]        sample,
  output wire signed [19:0] result_re,
  output wire signed [19:0] result_im
);

  wire step_clock;

  pna_clock_gate u_step_gate (
    .clk     (clk),
    .enable  (step),
    .scan_en (scan_en),
    .gclk    (step_clock)
  );

  // input at four times the branch output
  wire signed [19:0] in_re = {{2{sample[31]}}, sample[31:16], 2'b00};
  wire signed [19:0] in_im = {{2{sample[15]}}, sample[15:0], 2'b00};

  // Every stage works on the block position of the sample it takes at this
  // step edge. The offsets are the delays and registers between stages.
  // The twiddles use only the low bits of their positions.
  // verilator lint_off UNUSEDSIGNAL
  wire [5:0] position_2  = position - 6'd17;
  wire [5:0] position_t1 = position - 6'd25;
  wire [5:0] position_3  = position - 6'd27;
  wire [5:0] position_4  = position - 6'd32;
  wire [5:0] position_t2 = position - 6'd34;
  wire [5:0] position_5  = position - 6'd37;
  // verilator lint_on UNUSEDSIGNAL

  // length-32 step
  wire signed [19:0] stage1_re;
  wire signed [19:0] stage1_im;
  wire signed [19:0] stage2_re;
  wire signed [19:0] stage2_im;
  wire signed [19:0] rotated_re;
  wire signed [19:0] rotated_im;

  pna_chan_stage #(.LEVEL(4), .ROTATE(0)) u_stage1 (
    .step_clock (step_clock),
    .position   (position),
    .in_re      (in_re),
    .in_im      (in_im),
    .out_re     (stage1_re),
    .out_im     (stage1_im)
  );

  pna_chan_stage #(.LEVEL(3), .ROTATE(1)) u_stage2 (
    .step_clock (step_clock),
    .position   (position_2),
    .in_re      (stage1_re),
    .in_im      (stage1_im),
    .out_re     (stage2_re),
    .out_im     (stage2_im)
  );

  pna_chan_twiddle u_twiddle (
    .clk           (clk),
    .step_clock    (step_clock),
    .odd_cycle     (odd_cycle),
    .next_position (position_t1[4:0]),
    .in_re         (stage2_re),
    .in_im         (stage2_im),
    .out_re        (rotated_re),
    .out_im        (rotated_im)
  );

  // length-8 steps
  wire signed [19:0] stage3_re;
  wire signed [19:0] stage3_im;
  wire signed [19:0] stage4_re;
  wire signed [19:0] stage4_im;

  pna_chan_stage #(.LEVEL(2), .ROTATE(0)) u_stage3 (
    .step_clock (step_clock),
    .position   (position_3),
    .in_re      (rotated_re),
    .in_im      (rotated_im),
    .out_re     (stage3_re),
    .out_im     (stage3_im)
  );

  pna_chan_stage #(.LEVEL(1), .ROTATE(1)) u_stage4 (
    .step_clock (step_clock),
    .position   (position_4),
    .in_re      (stage3_re),
    .in_im      (stage3_im),
    .out_re     (stage4_re),
    .out_im     (stage4_im)
  );

  // 8-point twiddle: 0 is a pass, 2 is -j, 1 and 3 scale by 23170. One
  // constant multiplier takes re + im in the odd cycle of a step and im - re
  // in the even cycle, so this rotation takes three steps.
  reg  [1:0] eighth;
  reg  [1:0] eighth_delayed;
  reg [39:0] stage4_delayed;

  // m = n3 (k1 + 2 k2), with n3 in bit 0 and the bit-reversed quarter above
  wire [1:0] eighth_next = position_t2[0] ? {position_t2[1], position_t2[2]} : 2'd0;

  always @(posedge step_clock) begin
    eighth         <= eighth_next;
    eighth_delayed <= eighth;
    stage4_delayed <= {stage4_re, stage4_im};
  end

  reg signed [20:0] operand;
  reg signed [35:0] product;
  reg signed [35:0] product_held;

  always @(posedge clk) begin
    if (odd_cycle)
      operand <= stage4_re + stage4_im;
    else
      operand <= stage4_im - stage4_re;
    product      <= operand * 36'sd23170;
    product_held <= product;
  end

  // rounded to bits 34:15
  // verilator lint_off UNUSEDSIGNAL
  wire signed [35:0] round_sum        = product_held + 36'sd16384;
  wire signed [35:0] round_difference = product + 36'sd16384;
  wire signed [35:0] round_negated    = 36'sd16384 - product_held;
  // verilator lint_on UNUSEDSIGNAL

  wire signed [19:0] delayed_re = stage4_delayed[39:20];
  wire signed [19:0] delayed_im = stage4_delayed[19:0];

  reg signed [19:0] eighth_re;
  reg signed [19:0] eighth_im;

  always @(posedge step_clock) begin
    case (eighth_delayed)
      2'd1 : begin
        eighth_re <= round_sum[34:15];
        eighth_im <= round_difference[34:15];
      end
      2'd2 : begin
        eighth_re <= delayed_im;
        eighth_im <= -delayed_re;
      end
      2'd3 : begin
        eighth_re <= round_difference[34:15];
        eighth_im <= round_negated[34:15];
      end
      default : begin
        eighth_re <= delayed_re;
        eighth_im <= delayed_im;
      end
    endcase
  end

  // final 2-point butterfly
  pna_chan_stage #(.LEVEL(0), .ROTATE(0)) u_stage5 (
    .step_clock (step_clock),
    .position   (position_5),
    .in_re      (eighth_re),
    .in_im      (eighth_im),
    .out_re     (result_re),
    .out_im     (result_im)
  );

endmodule
