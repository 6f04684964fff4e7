// ----------------------------------------------------------------------------
// pna_slice_cmul.v : two-stage sum of two 18x18 products
// ----------------------------------------------------------------------------
module pna_slice_cmul (
  input  wire               clk,
  input  wire               scan_en,
  input  wire               first_enable,
  input  wire               second_enable,
  input  wire               round,
  input  wire signed [17:0] x_re,
  input  wire signed [17:0] x_im,
  input  wire signed [17:0] first_factor,
  input  wire signed [17:0] second_factor,
  output reg  signed [36:0] product
);

  // --------------------------------------------------------------------------
  // Partial products
  // --------------------------------------------------------------------------
  // The sum x_re first_factor + x_im second_factor takes two stages. Each
  // factor is cut into a signed high chunk and two unsigned chunks of six
  // bits to keep the first stage short.

  wire signed [5:0]  first_high = first_factor[17:12];
  wire signed [6:0]  first_middle = {1'b0, first_factor[11:6]};
  wire signed [6:0]  first_low = {1'b0, first_factor[5:0]};
  wire signed [5:0]  second_high = second_factor[17:12];
  wire signed [6:0]  second_middle = {1'b0, second_factor[11:6]};
  wire signed [6:0]  second_low = {1'b0, second_factor[5:0]};

  reg  signed [23:0] first_high_product;
  reg  signed [24:0] first_middle_product;
  reg  signed [24:0] first_low_product;
  reg  signed [23:0] second_high_product;
  reg  signed [24:0] second_middle_product;
  reg  signed [24:0] second_low_product;
  reg                round_first;

  wire               first_clock;

  pna_clock_gate u_first_gate (
    .clk     (clk),
    .enable  (first_enable),
    .scan_en (scan_en),
    .gclk    (first_clock)
  );

  always @(posedge first_clock) begin
    first_high_product <= x_re * first_high;
    first_middle_product <= x_re * first_middle;
    first_low_product <= x_re * first_low;
    second_high_product <= x_im * second_high;
    second_middle_product <= x_im * second_middle;
    second_low_product <= x_im * second_low;
    round_first <= round;
  end

  // --------------------------------------------------------------------------
  // Sum
  // --------------------------------------------------------------------------
  wire signed [36:0] first_high_wide = {{13{first_high_product[23]}}, first_high_product};
  wire signed [36:0] first_middle_wide = {{12{first_middle_product[24]}}, first_middle_product};
  wire signed [36:0] first_low_wide = {{12{first_low_product[24]}}, first_low_product};
  wire signed [36:0] second_high_wide = {{13{second_high_product[23]}}, second_high_product};
  wire signed [36:0] second_middle_wide = {{12{second_middle_product[24]}}, second_middle_product};
  wire signed [36:0] second_low_wide = {{12{second_low_product[24]}}, second_low_product};
  wire signed [36:0] bias = round_first ? 37'sd32768 : 37'sd0;

  wire               second_clock;

  pna_clock_gate u_second_gate (
    .clk     (clk),
    .enable  (second_enable),
    .scan_en (scan_en),
    .gclk    (second_clock)
  );

  always @(posedge second_clock) begin
    product <= (first_high_wide <<< 12) + (second_high_wide <<< 12)
             + (first_middle_wide <<< 6) + (second_middle_wide <<< 6)
             + first_low_wide + second_low_wide + bias;
  end

endmodule
