// ----------------------------------------------------------------------------
// pna_chan_twiddle.v : 32-point twiddle rotator on two shared multipliers
// ----------------------------------------------------------------------------
module pna_chan_twiddle (
  input  wire               clk,
  input  wire               step_clock,
  input  wire               odd_cycle,
  input  wire [4:0]         next_position,
  input  wire signed [19:0] in_re,
  input  wire signed [19:0] in_im,
  output reg  signed [19:0] out_re,
  output reg  signed [19:0] out_im
);

  // {c, s} for the sample loaded at the coming step edge, with
  // m = n3 (k1 + 2 k2), n3 = position[2:0] and the quarter in position[4:3]
  reg [33:0] pair;

  always @(*) begin
    case (next_position)
      5'd9  : pair = { 17'sd30274, -17'sd12540};
      5'd10 : pair = { 17'sd23170, -17'sd23170};
      5'd11 : pair = { 17'sd12540, -17'sd30274};
      5'd12 : pair = { 17'sd0,     -17'sd32768};
      5'd13 : pair = {-17'sd12540, -17'sd30274};
      5'd14 : pair = {-17'sd23170, -17'sd23170};
      5'd15 : pair = {-17'sd30274, -17'sd12540};
      5'd17 : pair = { 17'sd32138, -17'sd6393};
      5'd18 : pair = { 17'sd30274, -17'sd12540};
      5'd19 : pair = { 17'sd27246, -17'sd18205};
      5'd20 : pair = { 17'sd23170, -17'sd23170};
      5'd21 : pair = { 17'sd18205, -17'sd27246};
      5'd22 : pair = { 17'sd12540, -17'sd30274};
      5'd23 : pair = { 17'sd6393, -17'sd32138};
      5'd25 : pair = { 17'sd27246, -17'sd18205};
      5'd26 : pair = { 17'sd12540, -17'sd30274};
      5'd27 : pair = {-17'sd6393, -17'sd32138};
      5'd28 : pair = {-17'sd23170, -17'sd23170};
      5'd29 : pair = {-17'sd32138, -17'sd6393};
      5'd30 : pair = {-17'sd30274,  17'sd12540};
      5'd31 : pair = {-17'sd18205,  17'sd27246};
      default : pair = { 17'sd32768,  17'sd0};
    endcase
  end

  // The multipliers see (re, cos) and (im, sin) in the odd cycle of a step
  // and (re, sin) and (im, cos) in the even cycle, so the coefficient
  // registers swap on odd cycles.
  reg signed [16:0] coefficient_x;
  reg signed [16:0] coefficient_y;

  always @(posedge clk) begin
    if (odd_cycle) begin
      coefficient_x <= coefficient_y;
      coefficient_y <= coefficient_x;
    end else begin
      coefficient_x <= pair[33:17];
      coefficient_y <= pair[16:0];
    end
  end

  // products
  reg signed [36:0] product_x;
  reg signed [36:0] product_y;

  always @(posedge clk) begin
    product_x <= in_re * coefficient_x;
    product_y <= in_im * coefficient_y;
  end

  // rounded to bits 34:15
  // verilator lint_off UNUSEDSIGNAL
  wire signed [37:0] real_sum = product_x - product_y + 38'sd16384;
  wire signed [37:0] imag_sum = product_x + product_y + 38'sd16384;
  // verilator lint_on UNUSEDSIGNAL

  // The real part is ready at the step edge and held on the step clock. The
  // imaginary part follows one cycle later and needs no enable, because the
  // next stage takes it at the following step edge.
  always @(posedge step_clock) begin
    out_re <= real_sum[34:15];
  end

  always @(posedge clk) begin
    out_im <= imag_sum[34:15];
  end

endmodule
