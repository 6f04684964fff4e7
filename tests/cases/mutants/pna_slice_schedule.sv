// ----------------------------------------------------------------------------
// pna_slice_schedule.sv : the beat schedule that the top gives a slice
// ----------------------------------------------------------------------------
// legal is high while the slice's beat ports keep to the transform buffer's
// schedule: strobes at least 128 cycles apart, and after each strobe a tone
// beat exactly in the cycles that BINS marks and a next-tone beat exactly in
// those that NEXT marks (bit a for the a-th cycle after the strobe), and no
// beat at any other time.
module pna_slice_schedule #(
  parameter [63:0] BINS = 64'd0,
  parameter [63:0] NEXT = 64'd0
) (
  input  wire clk,
  input  wire rst_n,
  input  wire bin_frame,
  input  wire bin_valid,
  input  wire nxt_valid,
  output wire legal
);

  reg       seen;   // a strobe since the reset
  reg [7:0] age;    // cycles since the last strobe, saturating

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seen <= 1'b0;
      age  <= 8'd0;
    end else if (bin_frame) begin
      seen <= 1'b1;
      age  <= 8'd1;
    end else if (age != 8'd255) begin
      age <= age + 8'd1;
    end
  end

  wire in_frame  = seen && !bin_frame && age < 8'd64;
  wire strobe_ok = !bin_frame || !seen || age >= 8'd128;
  wire bins_ok   = bin_valid == (in_frame && BINS[age[5:0]]);
  wire next_ok   = nxt_valid == (in_frame && NEXT[age[5:0]]);

  assign legal = strobe_ok & bins_ok & next_ok;

endmodule
