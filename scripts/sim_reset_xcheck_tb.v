// ----------------------------------------------------------------------------
// sim_reset_xcheck_tb.v : unknown control outputs after reset, under traffic
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module sim_reset_xcheck_tb;

  localparam real CLK_HALF   = 4.255;
  localparam real PCLK_HALF  = 10.0;
  localparam      CHECK_LONG = 16384;

  reg         clk;
  reg         rst_n;
  reg         smp_valid;
  reg  [63:0] smp_data;
  reg         pclk;
  reg         presetn;
  reg         apb_psel;
  reg         apb_penable;
  reg         apb_pwrite;
  reg  [15:0] apb_paddr;
  reg  [31:0] apb_pwdata;
  wire [31:0] apb_prdata;
  wire        apb_pready;
  wire        apb_pslverr;
  wire        irq;
  wire [8:0]  status;
  wire [16:0] scan_out;

  pna_core dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .smp_valid   (smp_valid),
    .smp_data    (smp_data),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .irq         (irq),
    .status      (status),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (17'd0),
    .scan_out    (scan_out)
  );

  // -- Clocks ------------------------------------------------------------------

  initial begin
    clk = 1'b0;
    forever #(CLK_HALF) clk = ~clk;
  end

  // The APB clock starts at an odd offset so that its edges walk across clk.
  initial begin
    pclk = 1'b0;
    #3.1;
    forever #(PCLK_HALF) pclk = ~pclk;
  end

  // -- Samples -----------------------------------------------------------------

  // A sample file from tests/cases is used when given, else a tone made from
  // a phase counter with a pseudo-random dither.
  reg  [63:0] samples [0:65535];
  integer     sample_count;
  integer     sample_index;
  reg  [31:0] lfsr;
  reg  [15:0] phase;
  reg  [1:0]  slot;
  reg         streaming;
  reg  [8*256-1:0] sample_file;

  initial begin
    sample_count = 0;
    if ($value$plusargs("samples=%s", sample_file)) begin
      $readmemh(sample_file, samples);
      while (sample_count < 65536 && samples[sample_count] !== 64'bx) sample_count = sample_count + 1;
      $display("samples: %0d words from %0s", sample_count, sample_file);
    end else begin
      $display("samples: generated tone");
    end
  end

  always @(posedge clk) begin
    if (!streaming) begin
      smp_valid    <= 1'b0;
      slot         <= 2'd0;
      sample_index <= 0;
      lfsr         <= 32'h1ACE_B00C;
      phase        <= 16'd0;
    end else begin
      slot      <= slot + 2'd1;
      smp_valid <= (slot == 2'd0);
      if (slot == 2'd0) begin
        lfsr  <= {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        phase <= phase + 16'd2731;
        if (sample_count > 0) begin
          smp_data     <= samples[sample_index % sample_count];
          sample_index <= sample_index + 1;
        end else begin
          smp_data <= {phase ^ lfsr[15:0], ~phase, phase + lfsr[23:16], phase};
        end
      end
    end
  end

  // -- APB ---------------------------------------------------------------------

  reg [31:0] read_data;
  reg        read_error;
  reg        read_cycle;

  task apb_transfer;
    input        write;
    input [15:0] address;
    input [31:0] data;
    begin
      @(posedge pclk);
      apb_psel    <= 1'b1;
      apb_penable <= 1'b0;
      apb_pwrite  <= write;
      apb_paddr   <= address;
      apb_pwdata  <= data;
      @(posedge pclk);
      apb_penable <= 1'b1;
      @(posedge pclk);
      while (apb_pready !== 1'b1) @(posedge pclk);
      read_data   = apb_prdata;
      read_error  = apb_pslverr;
      apb_psel    <= 1'b0;
      apb_penable <= 1'b0;
      apb_pwrite  <= 1'b0;
    end
  endtask

  task apb_write;
    input [15:0] address;
    input [31:0] data;
    apb_transfer(1'b1, address, data);
  endtask

  task apb_read;
    input [15:0] address;
    apb_transfer(1'b0, address, 32'd0);
  endtask

  // -- Unknown outputs ---------------------------------------------------------

  reg     checking;
  integer clk_checked;
  integer pclk_checked;
  integer unknown_pready;
  integer unknown_pslverr;
  integer unknown_prdata;
  integer unknown_irq;
  integer unknown_status;
  real    first_unknown;

  initial begin
    checking        = 1'b0;
    clk_checked     = 0;
    pclk_checked    = 0;
    unknown_pready  = 0;
    unknown_pslverr = 0;
    unknown_prdata  = 0;
    unknown_irq     = 0;
    unknown_status  = 0;
    first_unknown   = -1.0;
  end

  task note_unknown;
    input [8*16-1:0] name;
    begin
      if (first_unknown < 0.0) begin
        first_unknown = $realtime;
        $display("first unknown: %0s at %0.3f ns", name, $realtime);
      end
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      clk_checked = clk_checked + 1;
      if (^irq === 1'bx) begin
        unknown_irq = unknown_irq + 1;
        note_unknown("irq");
      end
      if (^status === 1'bx) begin
        unknown_status = unknown_status + 1;
        note_unknown("status");
      end
    end
  end

  // apb_prdata is judged except in the cycle that ends a read, where an
  // unwritten accumulator word may rightly read back unknown.
  always @(negedge pclk) begin
    if (checking) begin
      pclk_checked = pclk_checked + 1;
      read_cycle = apb_psel && apb_penable && !apb_pwrite && apb_pready === 1'b1;
      if (^apb_pready === 1'bx) begin
        unknown_pready = unknown_pready + 1;
        note_unknown("apb_pready");
      end
      if (^apb_pslverr === 1'bx) begin
        unknown_pslverr = unknown_pslverr + 1;
        note_unknown("apb_pslverr");
      end
      if (!read_cycle && ^apb_prdata === 1'bx) begin
        unknown_prdata = unknown_prdata + 1;
        note_unknown("apb_prdata");
      end
    end
  end

  task print_table;
    begin
      $display("output         clock       checked    unknown");
      $display("apb_pready     pclk     %10d %10d", pclk_checked, unknown_pready);
      $display("apb_pslverr    pclk     %10d %10d", pclk_checked, unknown_pslverr);
      $display("apb_prdata     pclk     %10d %10d", pclk_checked, unknown_prdata);
      $display("irq            clk      %10d %10d", clk_checked, unknown_irq);
      $display("status[8:0]    clk      %10d %10d", clk_checked, unknown_status);
    end
  endtask

  // -- Watchdog ----------------------------------------------------------------

  initial begin
    #400000.0;
    print_table;
    $display("RESULT FAIL: the sequence stalled at %0.3f ns (apb_pready = %b)", $realtime, apb_pready);
    $error("stalled");
    $finish;
  end

  // -- Sequence ----------------------------------------------------------------

  integer word;
  integer slice;
  integer start_cycle;
  reg     skip_reset;

  always @(posedge clk) if (checking) start_cycle = start_cycle + 1;

  initial begin
    skip_reset  = $test$plusargs("skip_reset");
    streaming   = 1'b0;
    smp_valid   = 1'b0;
    smp_data    = 64'd0;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = 16'd0;
    apb_pwdata  = 32'd0;
    start_cycle = 0;

    // Both resets for their minimum length of 100 ns. With +skip_reset the
    // core reset is never asserted, which must be caught.
    rst_n   = skip_reset ? 1'b1 : 1'b0;
    presetn = 1'b0;
    #100.0;
    checking = 1'b1;
    if (skip_reset) $display("reset: rst_n skipped");
    #7.0;
    rst_n   = 1'b1;
    presetn = 1'b1;
    repeat (8) @(posedge pclk);

    // Coefficients, swap and run
    for (word = 0; word < 64; word = word + 1) begin
      apb_write(16'h1000 + 4 * word, {16'd1024 + word[15:0], 16'd2048 - word[15:0]});
    end
    apb_write(16'h0004, 32'h4);
    streaming = 1'b1;
    apb_write(16'h0004, 32'h1);
    apb_write(16'h0010, 32'hFF);

    // Readout of every slice while the accumulators run
    while (start_cycle < CHECK_LONG + 1024) begin
      for (slice = 0; slice < 4; slice = slice + 1) begin
        apb_read(16'h8000 + 16'h1000 * slice + 8 * (start_cycle % 448));
        apb_read(16'h8004 + 16'h1000 * slice + 8 * (start_cycle % 448));
      end
      apb_read(16'h0008);
      apb_read(16'h000C);
      apb_write(16'h000C, read_data);
      apb_read(16'h0014);
    end
    apb_read(16'h0000);
    $display("ID read: %08h", read_data);

    checking = 1'b0;
    $display("");
    print_table;
    if (clk_checked < CHECK_LONG) begin
      $display("RESULT FAIL: only %0d clk cycles checked", clk_checked);
      $error("too short");
    end else if (unknown_pready + unknown_pslverr + unknown_prdata + unknown_irq + unknown_status) begin
      $display("RESULT FAIL: unknown control outputs after reset");
      $error("unknown outputs");
    end else begin
      $display("RESULT PASS: %0d clk cycles with every control output known", clk_checked);
    end
    $finish;
  end

endmodule
