// ----------------------------------------------------------------------------
// pna_slice_result_queue.v : post-processing result queue
// ----------------------------------------------------------------------------
module pna_slice_result_queue #(
  parameter WIDTH = 65,
  parameter DEPTH = 6
) (
  input  wire             clk,
  input  wire             rst_n,
  input  wire             scan_en,
  input  wire             clear,
  input  wire             push,
  input  wire [WIDTH-1:0] push_data,
  input  wire             pop,
  output wire             not_empty,
  output wire [WIDTH-1:0] head
);

  // Pushes are credited by the producer, so a push never finds the queue
  // full, and pop is taken only while not_empty is high.

  localparam [2:0] LAST = DEPTH - 1;

  reg  [2:0] write_pointer;
  reg  [2:0] read_pointer;
  reg  [2:0] count;

  // Pointers and occupancy
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      count <= 3'd0;
    end else if (clear) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      count <= 3'd0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == LAST) ? 3'd0 : write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == LAST) ? 3'd0 : read_pointer + 3'd1;
      end
      if (push && !pop) begin
        count <= count + 3'd1;
      end else if (pop && !push) begin
        count <= count - 3'd1;
      end
    end
  end

  // Entries on their own clock gates, and the head select
  wire [WIDTH-1:0] head_chain [0:DEPTH];

  assign head_chain[0] = {WIDTH{1'b0}};

  genvar position;
  generate
    for (position = 0; position < DEPTH; position = position + 1) begin : entry
      localparam [2:0] SLOT = position;

      wire             entry_clock;
      reg  [WIDTH-1:0] data;

      pna_clock_gate u_entry_gate (
        .clk     (clk),
        .enable  (push && write_pointer == SLOT),
        .scan_en (scan_en),
        .gclk    (entry_clock)
      );

      always @(posedge entry_clock) begin
        data <= push_data;
      end

      // The pointer has eight codes for six entries, so the head is an
      // AND-OR of the entries rather than an index that could run past them.
      assign head_chain[position + 1] = head_chain[position] | (data & {WIDTH{read_pointer == SLOT}});
    end
  endgenerate

  assign not_empty = (count != 3'd0);
  assign head = head_chain[DEPTH];

endmodule
