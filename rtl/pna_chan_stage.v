// ----------------------------------------------------------------------------
// pna_chan_stage.v : halving butterfly with single-delay feedback
// ----------------------------------------------------------------------------
module pna_chan_stage #(
  parameter LEVEL  = 4,
  parameter ROTATE = 0
) (
  input  wire               step_clock,
  input  wire [5:0]         position,
  input  wire signed [19:0] in_re,
  input  wire signed [19:0] in_im,
  output reg  signed [19:0] out_re,
  output reg  signed [19:0] out_im
);

  localparam DELAY = 1 << LEVEL;

  reg [39:0] line [0:DELAY-1];

  wire signed [19:0] head_re = line[0][39:20];
  wire signed [19:0] head_im = line[0][19:0];

  // first half of a block fills the line, second half combines
  wire combine = position[LEVEL];
  wire turn    = (ROTATE != 0) && position[LEVEL + 1];

  // -j on the second input of the rotating butterfly
  wire signed [19:0] other_re = turn ? in_im : in_re;
  wire signed [19:0] other_im = turn ? -in_re : in_im;

  // halving sums, half(v) = (v + 1) >> 1, which drops bit 0
  // verilator lint_off UNUSEDSIGNAL
  wire signed [20:0] sum_re  = {head_re[19], head_re} + {other_re[19], other_re} + 21'sd1;
  wire signed [20:0] sum_im  = {head_im[19], head_im} + {other_im[19], other_im} + 21'sd1;
  wire signed [20:0] diff_re = {head_re[19], head_re} - {other_re[19], other_re} + 21'sd1;
  wire signed [20:0] diff_im = {head_im[19], head_im} - {other_im[19], other_im} + 21'sd1;
  // verilator lint_on UNUSEDSIGNAL

  integer index;

  always @(posedge step_clock) begin
    for (index = 0; index < DELAY - 1; index = index + 1)
      line[index] <= line[index + 1];
    if (combine) begin
      line[DELAY-1] <= {diff_re[20:1], diff_im[20:1]};
      out_re        <= sum_re[20:1];
      out_im        <= sum_im[20:1];
    end else begin
      line[DELAY-1] <= {in_re, in_im};
      out_re        <= head_re;
      out_im        <= head_im;
    end
  end

endmodule
