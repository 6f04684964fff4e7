// ----------------------------------------------------------------------------
// pna_slice_result_queue.v : post-processing result queue
// ----------------------------------------------------------------------------
module pna_slice_result_queue #(
  parameter WIDTH = 65,
  parameter DEPTH = 6
) (
  input  wire             clk,
  input  wire             rst_n,
  input  wire             clear,
  input  wire             push,
  input  wire [WIDTH-1:0] push_data,
  input  wire             pop,
  output wire             not_empty,
  output wire [WIDTH-1:0] head
);

  // The head is always entry 0, so the consumer sees flop outputs. Pushes
  // are credited by the producer, so a push never finds the queue full.

  reg  [WIDTH*DEPTH-1:0] entries;
  reg  [3:0]             count;

  wire [WIDTH*DEPTH-1:0] shifted = {{WIDTH{1'b0}}, entries[WIDTH*DEPTH-1:WIDTH]};
  wire [3:0]             push_position = pop ? count - 4'd1 : count;

  // Occupancy
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 4'd0;
    end else if (clear) begin
      count <= 4'd0;
    end else if (push && !pop) begin
      count <= count + 4'd1;
    end else if (pop && !push) begin
      count <= count - 4'd1;
    end
  end

  // Entries
  integer position;

  always @(posedge clk) begin
    for (position = 0; position < DEPTH; position = position + 1) begin
      if (push && push_position == position[3:0]) begin
        entries[position*WIDTH +: WIDTH] <= push_data;
      end else if (pop) begin
        entries[position*WIDTH +: WIDTH] <= shifted[position*WIDTH +: WIDTH];
      end
    end
  end

  assign not_empty = (count != 4'd0);
  assign head = entries[WIDTH-1:0];

endmodule
