// ----------------------------------------------------------------------------
// pna_slice_beat_queue.v : beat queue with clock-gated entries
// ----------------------------------------------------------------------------
module pna_slice_beat_queue #(
  parameter WIDTH         = 68,
  parameter POINTER_WIDTH = 3
) (
  input  wire             clk,
  input  wire             rst_n,
  input  wire             scan_en,
  input  wire             flush,

  input  wire             push,
  input  wire [WIDTH-1:0] push_data,
  input  wire             pop,

  output wire             not_empty,
  output wire             full,
  output wire [WIDTH-1:0] head
);

  localparam DEPTH = 1 << POINTER_WIDTH;

  reg  [POINTER_WIDTH:0]   write_pointer;
  reg  [POINTER_WIDTH:0]   read_pointer;
  wire [WIDTH-1:0]         entry [0:DEPTH-1];
  wire                     write;
  wire                     read;

  assign not_empty = write_pointer != read_pointer;
  assign full      = write_pointer == {~read_pointer[POINTER_WIDTH], read_pointer[POINTER_WIDTH-1:0]};
  assign head      = entry[read_pointer[POINTER_WIDTH-1:0]];

  // A full queue takes a push in the cycle that its head is popped
  assign read  = pop & not_empty;
  assign write = push & (~full | read);

  // --------------------------------------------------------------------------
  // Pointers
  // --------------------------------------------------------------------------
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= {(POINTER_WIDTH + 1){1'b0}};
      read_pointer <= {(POINTER_WIDTH + 1){1'b0}};
    end else if (flush) begin
      write_pointer <= {(POINTER_WIDTH + 1){1'b0}};
      read_pointer <= {(POINTER_WIDTH + 1){1'b0}};
    end else begin
      if (write)
        write_pointer <= write_pointer + 1'b1;
      if (read)
        read_pointer <= read_pointer + 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------
  genvar e;
  generate
    for (e = 0; e < DEPTH; e = e + 1) begin : g_entry
      wire             entry_clk;
      reg  [WIDTH-1:0] entry_q;

      pna_clock_gate u_gate (
        .clk     (clk),
        .enable  (write && write_pointer[POINTER_WIDTH-1:0] == e),
        .scan_en (scan_en),
        .gclk    (entry_clk)
      );

      always @(posedge entry_clk) begin
        entry_q <= push_data;
      end

      assign entry[e] = entry_q;
    end
  endgenerate

endmodule
