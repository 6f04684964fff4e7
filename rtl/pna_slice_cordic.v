// ----------------------------------------------------------------------------
// pna_slice_cordic.v : pipelined vectoring CORDIC for tone phase
// ----------------------------------------------------------------------------
module pna_slice_cordic #(
  parameter CORDIC_ITERATIONS = 16,
  parameter TAG_WIDTH         = 6
) (
  input  wire                 clk,
  input  wire                 rst_n,
  input  wire                 flush,

  input  wire                 in_valid,
  input  wire [TAG_WIDTH-1:0] in_tag,
  input  wire [15:0]          in_i,
  input  wire [15:0]          in_q,

  output wire                 out_valid,
  output wire [TAG_WIDTH-1:0] out_tag,
  output wire [15:0]          out_phase
);

  localparam LAST = CORDIC_ITERATIONS - 1;

  // --------------------------------------------------------------------------
  // Angle table, one turn = 2^20
  // --------------------------------------------------------------------------
  function [19:0] angle;
    input integer index;
    begin
      case (index)
        0:       angle = 20'd131072;
        1:       angle = 20'd77376;
        2:       angle = 20'd40884;
        3:       angle = 20'd20753;
        4:       angle = 20'd10417;
        5:       angle = 20'd5213;
        6:       angle = 20'd2607;
        7:       angle = 20'd1304;
        8:       angle = 20'd652;
        9:       angle = 20'd326;
        10:      angle = 20'd163;
        11:      angle = 20'd81;
        12:      angle = 20'd41;
        13:      angle = 20'd20;
        14:      angle = 20'd10;
        15:      angle = 20'd5;
        16:      angle = 20'd3;
        17:      angle = 20'd1;
        default: angle = 20'd0;
      endcase
    end
  endfunction

  // Value entering iteration k, either a register or the previous iteration
  wire signed [19:0]          x_before     [0:CORDIC_ITERATIONS] /* verilator split_var */;
  wire signed [19:0]          y_before     [0:CORDIC_ITERATIONS] /* verilator split_var */;
  wire        [19:0]          z_before     [0:CORDIC_ITERATIONS] /* verilator split_var */;
  wire                        valid_before [0:CORDIC_ITERATIONS];
  wire        [TAG_WIDTH-1:0] tag_before   [0:CORDIC_ITERATIONS];

  // --------------------------------------------------------------------------
  // Move the vector into the right half plane
  // --------------------------------------------------------------------------
  wire               left_half = in_i[15];
  wire signed [19:0] x_scaled  = {{2{in_i[15]}}, in_i, 2'b00};
  wire signed [19:0] y_scaled  = {{2{in_q[15]}}, in_q, 2'b00};

  assign x_before[0]     = left_half ? -x_scaled : x_scaled;
  assign y_before[0]     = left_half ? -y_scaled : y_scaled;
  assign valid_before[0] = in_valid;
  assign tag_before[0]   = in_tag;

  // The phase rounding constant 8 is loaded here with the start angle, which
  // gives the same sum modulo 2^20 and saves an adder at the output.
  assign z_before[0] = left_half ? 20'h80008 : 20'h00008;

  // --------------------------------------------------------------------------
  // Iterations, registered after every even one and the last
  // --------------------------------------------------------------------------
  genvar k;
  generate
    for (k = 0; k < CORDIC_ITERATIONS; k = k + 1) begin : g_iteration
      // The last two iterations use only part of these
      // verilator lint_off UNUSEDSIGNAL
      wire               down      = y_before[k][19];
      wire signed [19:0] x_shifted = x_before[k] >>> k;
      wire signed [19:0] y_shifted = y_before[k] >>> k;
      wire signed [19:0] x_next    = down ? x_before[k] - y_shifted : x_before[k] + y_shifted;
      wire signed [19:0] y_next    = down ? y_before[k] + x_shifted : y_before[k] - x_shifted;
      wire        [19:0] z_next    = down ? z_before[k] - angle(k) : z_before[k] + angle(k);
      // verilator lint_on UNUSEDSIGNAL

      if (k % 2 == 0 || k == LAST) begin : g_register
        reg                 valid_q;
        reg [TAG_WIDTH-1:0] tag_q;

        always @(posedge clk or negedge rst_n) begin
          if (!rst_n) begin
            valid_q <= 1'b0;
            tag_q <= {TAG_WIDTH{1'b0}};
          end else begin
            valid_q <= valid_before[k] & ~flush;
            tag_q <= tag_before[k];
          end
        end

        assign valid_before[k + 1] = valid_q;
        assign tag_before[k + 1]   = tag_q;

        // Only the sign of y is used by the last iteration, and x is not
        // used by it at all, so those bits are not registered.
        if (k + 1 < LAST) begin : g_vector
          reg signed [19:0] x_q;
          reg signed [19:0] y_q;

          always @(posedge clk) begin
            x_q <= x_next;
            y_q <= y_next;
          end

          assign x_before[k + 1] = x_q;
          assign y_before[k + 1] = y_q;
        end else if (k + 1 == LAST) begin : g_sign
          reg y_sign_q;

          always @(posedge clk) begin
            y_sign_q <= y_next[19];
          end

          assign x_before[k + 1] = 20'sd0;
          assign y_before[k + 1] = {y_sign_q, 19'd0};
        end else begin : g_none
          assign x_before[k + 1] = 20'sd0;
          assign y_before[k + 1] = 20'sd0;
        end

        if (k == LAST) begin : g_phase
          reg [15:0] phase_q;

          always @(posedge clk) begin
            phase_q <= z_next[19:4];
          end

          assign z_before[k + 1] = {phase_q, 4'd0};
        end else begin : g_angle
          reg [19:0] z_q;

          always @(posedge clk) begin
            z_q <= z_next;
          end

          assign z_before[k + 1] = z_q;
        end
      end else begin : g_combine
        assign valid_before[k + 1] = valid_before[k];
        assign tag_before[k + 1]   = tag_before[k];
        assign x_before[k + 1]     = x_next;
        assign y_before[k + 1]     = y_next;
        assign z_before[k + 1]     = z_next;
      end
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------
  assign out_valid = valid_before[CORDIC_ITERATIONS];
  assign out_tag   = tag_before[CORDIC_ITERATIONS];
  assign out_phase = z_before[CORDIC_ITERATIONS][19:4];

endmodule
