// ----------------------------------------------------------------------------
// pna_slice_twiddle.v : 64-point transform twiddle table
// ----------------------------------------------------------------------------
module pna_slice_twiddle (
  input  wire [4:0]         index,
  output wire signed [16:0] cosine,
  output wire signed [16:0] sine
);

  reg [33:0] entry;

  // c_m = rnd(32768 cos(2 pi m / 64)), s_m = -rnd(32768 sin(2 pi m / 64))
  always @(*) begin
    case (index)
      5'd0  : entry = { 17'sd32768,  17'sd0    };
      5'd1  : entry = { 17'sd32610, -17'sd3212 };
      5'd2  : entry = { 17'sd32138, -17'sd6393 };
      5'd3  : entry = { 17'sd31357, -17'sd9512 };
      5'd4  : entry = { 17'sd30274, -17'sd12540};
      5'd5  : entry = { 17'sd28899, -17'sd15447};
      5'd6  : entry = { 17'sd27246, -17'sd18205};
      5'd7  : entry = { 17'sd25330, -17'sd20788};
      5'd8  : entry = { 17'sd23170, -17'sd23170};
      5'd9  : entry = { 17'sd20788, -17'sd25330};
      5'd10 : entry = { 17'sd18205, -17'sd27246};
      5'd11 : entry = { 17'sd15447, -17'sd28899};
      5'd12 : entry = { 17'sd12540, -17'sd30274};
      5'd13 : entry = { 17'sd9512 , -17'sd31357};
      5'd14 : entry = { 17'sd6393 , -17'sd32138};
      5'd15 : entry = { 17'sd3212 , -17'sd32610};
      5'd16 : entry = { 17'sd0    , -17'sd32768};
      5'd17 : entry = {-17'sd3212 , -17'sd32610};
      5'd18 : entry = {-17'sd6393 , -17'sd32138};
      5'd19 : entry = {-17'sd9512 , -17'sd31357};
      5'd20 : entry = {-17'sd12540, -17'sd30274};
      5'd21 : entry = {-17'sd15447, -17'sd28899};
      5'd22 : entry = {-17'sd18205, -17'sd27246};
      5'd23 : entry = {-17'sd20788, -17'sd25330};
      5'd24 : entry = {-17'sd23170, -17'sd23170};
      5'd25 : entry = {-17'sd25330, -17'sd20788};
      5'd26 : entry = {-17'sd27246, -17'sd18205};
      5'd27 : entry = {-17'sd28899, -17'sd15447};
      5'd28 : entry = {-17'sd30274, -17'sd12540};
      5'd29 : entry = {-17'sd31357, -17'sd9512 };
      5'd30 : entry = {-17'sd32138, -17'sd6393 };
      5'd31 : entry = {-17'sd32610, -17'sd3212 };
    endcase
  end

  assign cosine = entry[33:17];
  assign sine = entry[16:0];

endmodule
