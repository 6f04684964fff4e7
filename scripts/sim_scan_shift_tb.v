// ----------------------------------------------------------------------------
// sim_scan_shift_tb.v : shift through every chain, then leave test mode
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module sim_scan_shift_tb;

  localparam CHAINS     = 17;
  localparam DEPTH      = 6144;
  localparam WINDOW     = 1024;
  localparam real SHIFT_HALF = 20.0;
  localparam real CLK_HALF   = 4.255;
  localparam real PCLK_HALF  = 10.0;

  reg         clk;
  reg         pclk;
  reg         rst_n;
  reg         presetn;
  reg         test_mode;
  reg         scan_en;
  reg  [16:0] scan_in;
  wire [16:0] scan_out;
  reg         apb_psel;
  reg         apb_penable;
  reg         apb_pwrite;
  reg  [15:0] apb_paddr;
  wire [31:0] apb_prdata;
  wire        apb_pready;
  wire        apb_pslverr;
  wire        irq;
  wire [8:0]  status;

  pna_core dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .smp_valid   (1'b0),
    .smp_data    (64'd0),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (32'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .irq         (irq),
    .status      (status),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // -- Clocks ------------------------------------------------------------------

  // Both clocks shift at 25 MHz and run at their own rates afterwards.
  reg shifting;

  initial begin
    clk = 1'b0;
    forever #(shifting ? SHIFT_HALF : CLK_HALF) clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    #1.0;
    forever #(shifting ? SHIFT_HALF : PCLK_HALF) pclk = ~pclk;
  end

  // -- Patterns ----------------------------------------------------------------

  // Each chain gets its own pseudo-random stream. Chain 16 shifts on pclk.
  reg [DEPTH-1:0] sent     [0:CHAINS-1];
  reg [DEPTH-1:0] received [0:CHAINS-1];
  reg [DEPTH-1:0] unknown  [0:CHAINS-1];
  reg [31:0]      lfsr     [0:CHAINS-1];
  integer         step     [0:CHAINS-1];
  reg             streaming;
  reg             flushing;
  integer         chain;

  task advance;
    input integer index;
    begin
      lfsr[index] = {lfsr[index][30:0], lfsr[index][31] ^ lfsr[index][21] ^ lfsr[index][1] ^ lfsr[index][0]};
    end
  endtask

  // Inputs change on the falling edge, outputs are read before the rising one.
  always @(negedge clk) begin
    for (chain = 0; chain < 16; chain = chain + 1) shift_chain(chain);
  end

  always @(negedge pclk) begin
    shift_chain(16);
  end

  task shift_chain;
    input integer index;
    begin
      if (streaming && step[index] < DEPTH) begin
        received[index][step[index]] = scan_out[index];
        unknown[index][step[index]]  = (scan_out[index] !== 1'b0 && scan_out[index] !== 1'b1);
        advance(index);
        scan_in[index] = flushing ? 1'b0 : lfsr[index][0];
        sent[index][step[index]] = scan_in[index];
        step[index] = step[index] + 1;
      end
    end
  endtask

  // -- APB read ----------------------------------------------------------------

  reg [31:0] read_data;
  reg        read_error;

  task apb_read;
    input [15:0] address;
    integer waited;
    begin
      @(posedge pclk);
      apb_psel    <= 1'b1;
      apb_penable <= 1'b0;
      apb_pwrite  <= 1'b0;
      apb_paddr   <= address;
      @(posedge pclk);
      apb_penable <= 1'b1;
      @(posedge pclk);
      waited = 0;
      while (apb_pready !== 1'b1 && waited < 200) begin
        @(posedge pclk);
        waited = waited + 1;
      end
      read_data   = apb_prdata;
      read_error  = (apb_pready !== 1'b1) || (apb_pslverr !== 1'b0);
      apb_psel    <= 1'b0;
      apb_penable <= 1'b0;
    end
  endtask

  // -- Chain lengths -----------------------------------------------------------

  // A chain of length n, inverting or not, gives back what was sent n shifts
  // earlier. The first delay at which a window of at least 1,024 shifts
  // agrees is its length.
  integer length   [0:CHAINS-1];
  reg     inverting[0:CHAINS-1];
  integer start;
  integer delay;
  integer bit_index;
  integer failures;
  reg     same;
  reg     flipped;

  task measure;
    input integer index;
    begin
      length[index]    = -1;
      inverting[index] = 1'b0;
      for (delay = 1; delay <= DEPTH - start - WINDOW && length[index] < 0; delay = delay + 1) begin
        same    = 1'b1;
        flipped = 1'b1;
        for (bit_index = start + delay; bit_index < DEPTH && (same || flipped); bit_index = bit_index + 1) begin
          if (unknown[index][bit_index] || received[index][bit_index] !== sent[index][bit_index - delay]) same = 1'b0;
          if (unknown[index][bit_index] || received[index][bit_index] !== !sent[index][bit_index - delay]) flipped = 1'b0;
        end
        if (same || flipped) begin
          length[index]    = delay;
          inverting[index] = flipped && !same;
        end
      end
    end
  endtask

  // -- Sequence ----------------------------------------------------------------

  integer waiting;
  integer total;
  reg [31:0] identity;

  initial begin
    if (!$value$plusargs("id=%h", identity)) begin
      $display("RESULT FAIL: no +id= names the ID to read back");
      $error("no ID");
      $finish;
    end
    shifting    = 1'b1;
    streaming   = 1'b0;
    flushing    = 1'b1;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = 16'd0;
    scan_in     = 17'd0;
    scan_en     = 1'b0;
    failures    = 0;
    start       = DEPTH / 3;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      lfsr[chain] = 32'h9E37_79B9 ^ (chain * 32'h0101_0101);
      step[chain] = 0;
    end

    // Enter test mode while both resets are asserted
    rst_n     = 1'b0;
    presetn   = 1'b0;
    test_mode = 1'b0;
    #100.0;
    test_mode = 1'b1;
    #100.0;
    rst_n   = 1'b1;
    presetn = 1'b1;
    scan_en = 1'b1;
    #80.0;

    // Flush with zeros, then a random stream
    streaming = 1'b1;
    wait (step[0] >= start && step[16] >= start);
    flushing = 1'b0;
    wait (step[0] >= DEPTH && step[16] >= DEPTH);
    streaming = 1'b0;

    $display("chain  clock  length  inverting  result");
    total = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      measure(chain);
      if (length[chain] < 0) failures = failures + 1;
      else total = total + length[chain];
      $display("%5d  %5s  %6d  %9s  %0s", chain, chain == 16 ? "pclk" : "clk", length[chain],
               inverting[chain] ? "yes" : "no", length[chain] < 0 ? "FAIL (no shift)" : "pass");
    end
    $display("stages shifted: %0d over %0d chains", total, CHAINS);

    // Leave test mode while both resets are asserted, then read ID
    @(negedge clk);
    scan_en = 1'b0;
    #40.0;
    rst_n   = 1'b0;
    presetn = 1'b0;
    #100.0;
    test_mode = 1'b0;
    #100.0;
    shifting = 1'b0;
    rst_n   = 1'b1;
    presetn = 1'b1;
    for (waiting = 0; waiting < 8; waiting = waiting + 1) @(posedge pclk);
    apb_read(16'h0000);
    $display("ID read after test mode: %08h, expected %08h, error %0d", read_data, identity, read_error);
    if (read_error || read_data !== identity) begin
      failures = failures + 1;
      $display("ID read: FAIL");
    end else begin
      $display("ID read: pass");
    end

    if (failures) begin
      $display("RESULT FAIL: %0d items missed", failures);
      $error("scan shift");
    end else begin
      $display("RESULT PASS: %0d chains shift and ID reads back after test mode", CHAINS);
    end
    $finish;
  end

  initial begin
    #2000000.0;
    $display("RESULT FAIL: stalled at %0.3f ns", $realtime);
    $error("stalled");
    $finish;
  end

endmodule
