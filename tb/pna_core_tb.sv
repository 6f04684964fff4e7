// ----------------------------------------------------------------------------
// pna_core_tb.sv : self-checking testbench of pna_core
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module pna_core_tb;

  // --------------------------------------------------------------------------
  // Register map and sizes
  // --------------------------------------------------------------------------
  localparam logic [15:0] ADDR_ID          = 16'h0000;
  localparam logic [15:0] ADDR_CTRL        = 16'h0004;
  localparam logic [15:0] ADDR_STATUS      = 16'h0008;
  localparam logic [15:0] ADDR_IRQ_STATUS  = 16'h000C;
  localparam logic [15:0] ADDR_IRQ_ENABLE  = 16'h0010;
  localparam logic [15:0] ADDR_FRAME_COUNT = 16'h0014;
  localparam logic [15:0] ADDR_COEF        = 16'h1000;
  localparam logic [15:0] ADDR_ACC         = 16'h8000;
  localparam logic [31:0] ID_VALUE         = 32'h504E4101;

  localparam logic [31:0] CTRL_RUN   = 32'h1;
  localparam logic [31:0] CTRL_CLEAR = 32'h2;
  localparam logic [31:0] CTRL_SWAP  = 32'h4;

  localparam int SLICES         = 4;
  localparam int USED_WORDS     = 448;
  localparam int MAX_SAMPLES    = 16384;
  localparam int MAX_FILLS      = 6;
  localparam int MAX_CANDIDATES = 32;
  localparam int CASE_MAGIC     = 32'h504E4143;

  localparam int APB_TIMEOUT   = 200;
  localparam int CORE_UP_EDGES = 4;
  localparam int CORE_UP       = 0;
  localparam int CORE_DOWN     = 1;
  localparam int CORE_MIXED    = 2;

  localparam real RESET_MIN_NS = 100.0;

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------
  logic        clk         = 1'b0;
  logic        rst_n       = 1'b1;
  logic        smp_valid   = 1'b0;
  logic [63:0] smp_data    = 64'd0;
  logic        pclk        = 1'b0;
  logic        presetn     = 1'b1;
  logic        apb_psel    = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite  = 1'b0;
  logic [15:0] apb_paddr   = 16'd0;
  logic [31:0] apb_pwdata  = 32'd0;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire         irq;
  wire  [8:0]  status;
  wire  [16:0] scan_out;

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

  // --------------------------------------------------------------------------
  // Failures and random numbers
  // --------------------------------------------------------------------------
  int          error_count  = 0;
  int unsigned random_state = 32'h2545F491;
  real         deadline_ns  = 100000.0;
  bit          verbose      = 1'b0;

  task automatic fail(input string message);
    error_count++;
    $display("BENCH FAIL: %0.1f ns: %s", $realtime, message);
  endtask

  task automatic finish_bench();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", error_count);
      $error("testbench found %0d errors", error_count);
    end
    $finish;
  endtask

  function automatic int unsigned rand32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int rand_below(input int limit);
    return int'(rand32() % limit);
  endfunction

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  real clk_period_ns  = 8.51;
  real pclk_period_ns = 20.0;
  real pclk_phase_ns  = 3.3;
  int  seed           = 1;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    random_state = random_state ^ (seed * 32'h9E3779B9);
    if (random_state == 0)
      random_state = 1;
    pclk_phase_ns = 1.0 + (rand32() % 1700) / 100.0;
    fork
      forever #(clk_period_ns / 2.0) clk = ~clk;
      begin
        #(pclk_phase_ns);
        forever #(pclk_period_ns / 2.0) pclk = ~pclk;
      end
    join_none
  end

  // Watchdog
  initial begin
    forever begin
      #1000.0;
      if (error_count >= 20)
        finish_bench();
      if ($realtime > deadline_ns) begin
        fail("watchdog: the run did not finish in time");
        finish_bench();
      end
    end
  end

  // --------------------------------------------------------------------------
  // Cycle and reset counters
  // --------------------------------------------------------------------------
  longint clk_cycle         = 0;
  real    clk_edge_ns       = 0.0;
  longint release_cycle     = 0;
  int     rst_low_clk       = 0;
  int     rst_low_pclk      = 0;
  int     rst_high_pclk     = 0;
  int     preset_high_pclk  = 0;
  int     rst_changes       = 0;

  always @(posedge clk) begin
    clk_cycle++;
    clk_edge_ns = $realtime;
    if (!rst_n)
      rst_low_clk++;
    else
      rst_low_clk = 0;
  end

  always @(posedge pclk) begin
    if (!rst_n) begin
      rst_low_pclk++;
      rst_high_pclk = 0;
    end else begin
      rst_high_pclk++;
      rst_low_pclk = 0;
    end
    if (!presetn)
      preset_high_pclk = 0;
    else
      preset_high_pclk++;
  end

  always @(rst_n)
    rst_changes++;

  always @(posedge rst_n)
    release_cycle = clk_cycle;

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(posedge clk);
    #1;
  endtask

  task automatic wait_pclk(input int cycles);
    repeat (cycles) @(posedge pclk);
    #1;
  endtask

  // --------------------------------------------------------------------------
  // Case data
  // --------------------------------------------------------------------------
  logic [31:0] case_info       [0:15];
  logic [31:0] coef_words      [0:63];
  logic [63:0] samples         [0:MAX_SAMPLES-1];
  logic [63:0] expect_words    [0:MAX_FILLS*SLICES*USED_WORDS-1];
  logic [31:0] expect_flags    [0:MAX_FILLS-1];
  logic [63:0] candidate_words [0:MAX_CANDIDATES*SLICES*USED_WORDS-1];
  logic [31:0] candidate_flags [0:MAX_CANDIDATES-1];

  int sample_count      = 0;
  int fills             = 0;
  int candidate_count   = 0;
  int candidate_first   = 0;

  task automatic load_case(input string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    case_info[0] = 32'd0;
    $readmemh({folder, "info.hex"}, case_info);
    if (case_info[0] !== CASE_MAGIC) begin
      fail({"case files missing or unreadable in ", folder});
      finish_bench();
    end
    sample_count    = int'(case_info[1]);
    fills           = int'(case_info[2]);
    candidate_count = int'(case_info[3]);
    candidate_first = int'(case_info[4]);
    if (sample_count > MAX_SAMPLES || fills > MAX_FILLS || candidate_count > MAX_CANDIDATES) begin
      fail({"case too large for the testbench: ", name});
      finish_bench();
    end
    $readmemh({folder, "coef.hex"}, coef_words);
    $readmemh({folder, "samples.hex"}, samples);
    if (fills > 0) begin
      $readmemh({folder, "expect.hex"}, expect_words);
      $readmemh({folder, "flags.hex"}, expect_flags);
    end
    if (candidate_count > 0) begin
      $readmemh({folder, "candidates.hex"}, candidate_words);
      $readmemh({folder, "candidate_flags.hex"}, candidate_flags);
    end
  endtask

  // Word index 0..447 skips the unused local tone 7 of each spectrum
  function automatic int word_address(input int word);
    return (word / 224) * 256 + (word % 224);
  endfunction

  function automatic logic [15:0] acc_apb_address(input int slice, input int word, input bit imaginary);
    return ADDR_ACC | 16'(slice << 12) | 16'(word_address(word) << 3) | 16'(imaginary << 2);
  endfunction

  function automatic logic [63:0] expected_word(input int fill, input int slice, input int word);
    return expect_words[((fill - 1) * SLICES + slice) * USED_WORDS + word];
  endfunction

  function automatic logic [63:0] candidate_word(input int candidate, input int slice, input int word);
    return candidate_words[(candidate * SLICES + slice) * USED_WORDS + word];
  endfunction

  // --------------------------------------------------------------------------
  // Sample stream
  // --------------------------------------------------------------------------
  bit     stream_on     = 1'b0;
  bit     stream_junk   = 1'b1;
  bit     stream_wrap   = 1'b0;
  bit     stream_gaps   = 1'b0;
  int     stream_index  = 0;
  int     stream_wait   = 0;
  longint stream_cycles = 0;

  // Samples come every fourth cycle, or with gaps of one to three more
  // cycles after about a quarter of them when stream_gaps is set
  always @(posedge clk) begin
    #1;
    if (stream_on && stream_index < sample_count) begin
      if (stream_wait == 0) begin
        smp_valid = 1'b1;
        smp_data  = samples[stream_index];
        stream_index++;
        if (stream_index == sample_count && stream_wrap)
          stream_index = 0;
        else if (stream_index == sample_count)
          $display("%0.1f ns: last sample of the case sent", $realtime);
        stream_wait = 3;
        if (stream_gaps && rand_below(4) == 0)
          stream_wait += 1 + rand_below(3);
      end else begin
        smp_valid = 1'b0;
        if (stream_junk)
          smp_data = {rand32(), rand32()};
        stream_wait--;
      end
      stream_cycles++;
    end else begin
      smp_valid     = 1'b0;
      stream_cycles = 0;
    end
  end

  task automatic stream_start();
    stream_index = 0;
    stream_wait  = 0;
    stream_on    = 1'b1;
  endtask

  // --------------------------------------------------------------------------
  // Core outputs, checked every clk cycle
  // --------------------------------------------------------------------------
  bit          clk_monitor_on       = 1'b0;
  logic [8:0]  status_prev          = 9'd0;
  logic        irq_prev             = 1'b0;
  logic [8:0]  status_history [0:63];
  longint      irq_rise_cycle       = 0;
  bit          irq_high_since_clear = 1'b0;
  int          irq_settle           = 0;
  logic [7:0]  irq_enable_shadow    = 8'd0;
  bit          irq_enable_known     = 1'b1;
  bit          irq_must_be_low      = 1'b0;
  int          toggles              = 0;
  longint      toggle_cycle         = 0;
  longint      steady_since         = -1;
  int          frame_interval_max   = 0;
  int          valid_wait           = 0;
  longint      valid_since          = 0;
  int          pending_cycles       = 0;
  bit          swap_window          = 1'b0;
  int          swap_active_changes  = 0;
  bit          clear_window         = 1'b0;
  bit          coef_write_watch     = 1'b0;
  int          pending_high_count   = 0;
  int          pending_low_count    = 0;
  int          overflow_rises      [0:3];
  int          frame_gap_limit      = 136;

  initial begin
    for (int s = 0; s < SLICES; s++) begin
      overflow_rises[s]      = 0;
    end
  end

  always @(posedge clk) begin
    longint interval;
    #2;
    status_history[clk_cycle % 64] = status;
    if (clk_monitor_on) begin
      if ($isunknown(irq) || $isunknown(status)) begin
        fail($sformatf("irq or status unknown (irq %b, status %b)", irq, status));
      end else if (!rst_n) begin
        if (rst_low_clk >= 1 && (status != 9'd0 || irq))
          fail($sformatf("status %h or irq %b not cleared during the core reset", status, irq));
        irq_enable_shadow = 8'd0;
        irq_enable_known  = 1'b1;
      end else begin

        // Valid frames
        if (status[8] != status_prev[8]) begin
          if (!status[0])
            fail("FRAME_TOGGLE moved while COEF_READY is low");
          if (toggles > 0) begin
            interval = clk_cycle - toggle_cycle;
            if (interval > frame_interval_max)
              frame_interval_max = int'(interval);
            if (interval < 128 || (steady_since >= 0 && toggle_cycle >= steady_since && interval != 128
                                   && !stream_gaps))
              fail($sformatf("valid frames %0d cycles apart, expected 128", interval));
          end
          toggles++;
          toggle_cycle = clk_cycle;
          valid_wait   = 1;
        end
        if (steady_since >= 0 && stream_cycles > 0
            && clk_cycle - ((toggle_cycle > steady_since) ? toggle_cycle : steady_since) > frame_gap_limit) begin
          fail($sformatf("no valid channelizer frame for over %0d cycles while samples stream", frame_gap_limit));
          steady_since = clk_cycle;
        end
        if (valid_wait > 0) begin
          if (status[3]) begin
            valid_wait = 0;
          end else if (++valid_wait > 4) begin
            fail("FRAMES_VALID low after FRAME_TOGGLE moved");
            valid_wait = 0;
          end
        end
        if (status[3] && !status[0])
          fail("FRAMES_VALID high while COEF_READY is low");
        if (status[3] && !status_prev[3])
          valid_since = clk_cycle;
        if (status[3] && stream_cycles > 1200 && clk_cycle - toggle_cycle > 1000 && clk_cycle - valid_since > 1000) begin
          fail("FRAMES_VALID high but no frame sent for 1000 cycles");
          valid_since = clk_cycle;
        end

        // Coefficient set state
        if (status[1])
          pending_cycles++;
        else
          pending_cycles = 0;
        if (pending_cycles == 300)
          fail("SWAP_PENDING high for 300 cycles");
        if (status[2] != status_prev[2]) begin
          if (!swap_window)
            fail("ACTIVE_SET changed with no swap requested");
          swap_active_changes++;
        end
        if (status[0] && !status_prev[0] && !swap_window)
          fail("COEF_READY rose with no swap requested");
        if (!status[0] && status_prev[0])
          fail("COEF_READY fell outside a core reset");
        if (coef_write_watch) begin
          if (status[1])
            pending_high_count++;
          else
            pending_low_count++;
        end

        // Overflow flags
        for (int s = 0; s < SLICES; s++) begin
          if (status[4+s] && !status_prev[4+s]) begin
            overflow_rises[s]++;
          end
          if (!status[4+s] && status_prev[4+s] && !clear_window)
            fail($sformatf("overflow flag of slice %0d fell without a clear", s));
        end

        // Interrupt
        if (irq && !irq_prev)
          irq_rise_cycle = clk_cycle;
        if (irq_settle > 0) begin
          irq_settle--;
        end else begin
          if (irq)
            irq_high_since_clear = 1'b1;
          if (irq && irq_must_be_low)
            fail("irq high with no interrupt source possible");
          if (irq && irq_enable_known && irq_enable_shadow == 8'd0)
            fail("irq high while IRQ_ENABLE is zero");
        end
      end
    end
    status_prev = (!rst_n) ? 9'd0 : status;
    irq_prev    = irq;
  end

  // --------------------------------------------------------------------------
  // APB outputs, checked every pclk cycle
  // --------------------------------------------------------------------------
  bit apb_monitor_on = 1'b0;

  always @(posedge pclk) begin
    bit access;
    bit unwritten_word;
    #1.5;
    if (apb_monitor_on) begin
      access = apb_psel && apb_penable;

      // An accumulator word never written since power-up reads unknown
      unwritten_word = access && !apb_pwrite && apb_pready === 1'b1
                       && apb_paddr[15:14] == 2'b10;
      if ($isunknown(apb_pready) || ($isunknown(apb_prdata) && !unwritten_word)) begin
        fail($sformatf("APB outputs unknown (pready %b, prdata %h)", apb_pready, apb_prdata));
      end else begin
        if (apb_pready && !access)
          fail("apb_pready high outside an access cycle");
        if (apb_pready && $isunknown(apb_pslverr))
          fail("apb_pslverr unknown with apb_pready");
        if (apb_pslverr === 1'b1 && !apb_pready)
          fail("apb_pslverr high without apb_pready");
        if (apb_prdata !== 32'd0 && !(access && apb_pready && !apb_pwrite))
          fail($sformatf("apb_prdata %h outside the cycle that ends a read", apb_prdata));
      end
    end
  end

  // An APB reset cuts the master's transfer short at once
  always @(negedge presetn) begin
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  end

  // --------------------------------------------------------------------------
  // APB master
  // --------------------------------------------------------------------------
  logic [31:0] last_rdata        = 32'd0;
  bit          last_error        = 1'b0;
  bit          last_aborted      = 1'b0;
  int          last_access       = 0;
  int          last_core         = CORE_UP;
  longint      last_start_cycle  = 0;
  longint      apb_transfers     = 0;

  // Requests to the master process
  bit          request_write     = 1'b0;
  logic [15:0] request_address   = 16'd0;
  logic [31:0] request_data      = 32'd0;
  bit          request_keep_open = 1'b0;
  int          request_count     = 0;
  int          done_count        = 0;

  // One transfer: setup at the next pclk edge, access until apb_pready.
  // With keep_open the bus stays in access so that the next call starts a
  // back-to-back transfer; otherwise one idle cycle follows.
  task automatic apb_transfer(input bit write, input logic [15:0] address,
                              input logic [31:0] data, input bit keep_open = 1'b0);
    request_write     = write;
    request_address   = address;
    request_data      = data;
    request_keep_open = keep_open;
    request_count++;
    wait (done_count == request_count);
  endtask

  initial begin : apb_master
    int changes_at_setup;
    int low_edges;
    int high_edges;
    int preset_edges;

    forever begin
      wait (request_count != done_count);
      @(posedge pclk);
      #1;
      last_aborted = 1'b0;
      last_error   = 1'b0;
      last_rdata   = 32'd0;
      last_access  = 0;
      if (!presetn) begin
        last_aborted = 1'b1;
        done_count   = request_count;
        continue;
      end

      // Setup
      apb_psel         = 1'b1;
      apb_penable      = 1'b0;
      apb_pwrite       = request_write;
      apb_paddr        = request_address;
      apb_pwdata       = request_write ? request_data : rand32();
      last_start_cycle = clk_cycle;
      changes_at_setup = rst_changes;
      low_edges        = rst_low_pclk;
      high_edges       = rst_high_pclk;
      preset_edges     = preset_high_pclk;
      apb_transfers++;

      // Access
      forever begin
        @(posedge pclk);
        #1;
        if (!presetn) begin
          last_aborted = 1'b1;
          break;
        end
        apb_penable = 1'b1;
        last_access++;
        if (apb_pready) begin
          last_rdata = apb_prdata;
          last_error = apb_pslverr;
          break;
        end
        if (last_access > APB_TIMEOUT) begin
          fail($sformatf("APB transfer to %h never ended", request_address));
          last_aborted = 1'b1;
          break;
        end
      end

      // Core reset outcome, as seen when the transfer started
      if (rst_changes != changes_at_setup)
        last_core = CORE_MIXED;
      else if (!rst_n && low_edges >= 3)
        last_core = CORE_DOWN;
      else if (rst_n && high_edges >= CORE_UP_EDGES)
        last_core = CORE_UP;
      else
        last_core = CORE_MIXED;

      if (!last_aborted) begin
        if (last_error && last_rdata != 32'd0)
          fail($sformatf("transfer to %h ended with apb_pslverr and data %h", request_address, last_rdata));
        if (last_core == CORE_DOWN) begin
          if (!last_error)
            fail($sformatf("transfer to %h during the core reset ended without apb_pslverr", request_address));
          if (preset_edges >= 3 && last_access != 1)
            fail($sformatf("transfer to %h during the core reset took %0d access cycles", request_address,
                           last_access));
        end else if (last_core == CORE_UP && last_access < 2) begin
          fail($sformatf("transfer to %h ended with no wait state", request_address));
        end
      end

      if (!request_keep_open && !last_aborted) begin
        @(posedge pclk);
        #1;
        apb_psel    = 1'b0;
        apb_penable = 1'b0;
      end
      if (verbose)
        $display("%0.1f ns: %s %h %h%s%s (%0d access cycles)", $realtime, request_write ? "write" : "read ",
                 request_address, request_write ? request_data : last_rdata, last_error ? " pslverr" : "",
                 last_aborted ? " aborted" : "", last_access);
      done_count = request_count;
    end
  end

  task automatic apb_read(input logic [15:0] address, output logic [31:0] data);
    apb_transfer(1'b0, address, 32'd0);
    data = last_rdata;
    if (last_aborted || last_error)
      fail($sformatf("read of %h failed (aborted %b, pslverr %b)", address, last_aborted, last_error));
  endtask

  task automatic apb_write(input logic [15:0] address, input logic [31:0] data);
    if (address[15:2] == ADDR_IRQ_ENABLE[15:2])
      irq_enable_known = 1'b0;
    apb_transfer(1'b1, address, data);
    if (last_aborted || last_error)
      fail($sformatf("write of %h to %h failed (aborted %b, pslverr %b)", data, address, last_aborted, last_error));
    if (address[15:2] == ADDR_IRQ_ENABLE[15:2] && !last_aborted && !last_error) begin
      irq_enable_shadow = data[7:0];
      irq_enable_known  = 1'b1;
      irq_settle        = 4;
    end
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    apb_read(address, data);
    if (!last_aborted && !last_error && data !== expected)
      fail($sformatf("%s at %h read %h, expected %h", name, address, data, expected));
  endtask

  task automatic expect_error(input bit write, input logic [15:0] address, input logic [31:0] data);
    apb_transfer(write, address, data);
    if (last_aborted || !last_error)
      fail($sformatf("%s of unmapped address %h ended without apb_pslverr", write ? "write" : "read", address));
  endtask

  // STATUS must equal the port in some cycle of the transfer
  task automatic read_status(output logic [31:0] value);
    longint first;
    bit     found;
    apb_read(ADDR_STATUS, value);
    first = (clk_cycle - last_start_cycle > 60) ? clk_cycle - 60 : last_start_cycle;
    found = 1'b0;
    for (longint c = first; c <= clk_cycle; c++)
      if (status_history[c % 64] == value[8:0])
        found = 1'b1;
    if (value[31:9] != 0 || !found)
      fail($sformatf("STATUS read %h, not a value of the status port during the read", value));
  endtask

  // --------------------------------------------------------------------------
  // Interrupts and offset frames
  // --------------------------------------------------------------------------
  int     frames_done          [0:3];
  longint frame_event_cycle    [0:3][0:15];
  bit     overflow_bit_seen    [0:3];
  int     overflow_rises_taken [0:3];
  int     frames_since_clear   = 0;
  bit     frame_count_check    = 1'b1;
  bit     check_flags_at_frame = 1'b1;

  task automatic clear_frame_counts();
    for (int s = 0; s < SLICES; s++) begin
      frames_done[s]          = 0;
      overflow_bit_seen[s]    = 1'b0;
      overflow_rises_taken[s] = overflow_rises[s];
    end
    frames_since_clear = 0;
    for (int i = 0; i < SLICES * USED_WORDS; i++)
      last_fill_seen[i] = 0;
  endtask

  function automatic int min_frames_done();
    int low = frames_done[0];
    for (int s = 1; s < SLICES; s++)
      if (frames_done[s] < low)
        low = frames_done[s];
    return low;
  endfunction

  // With some frame bits masked, a slice that lags gets no interrupt of its own
  function automatic bit frames_lagging();
    for (int s = 1; s < SLICES; s++)
      if (frames_done[s] != frames_done[0])
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic poll_irq();
    logic [31:0] value;
    logic [31:0] count;
    longint      rise;
    bit          irq_flag;
    int          rises [0:3];
    logic [7:0]  enabled;

    rise     = irq_rise_cycle;
    irq_flag = irq_high_since_clear && irq_settle == 0;
    for (int s = 0; s < SLICES; s++)
      rises[s] = overflow_rises[s];
    enabled = irq_enable_shadow;

    apb_read(ADDR_IRQ_STATUS, value);
    if (last_aborted || last_error)
      return;
    if (value[31:8] != 0)
      fail($sformatf("IRQ_STATUS read %h, bits above 7 set", value));
    if (irq_enable_known && irq_settle == 0) begin
      if ((value[7:0] & enabled) != 0 && !irq)
        fail($sformatf("irq low with IRQ_STATUS %h and IRQ_ENABLE %h", value, enabled));
      if (irq_flag && (value[7:0] & enabled) == 0)
        fail($sformatf("irq was high but IRQ_STATUS %h has no bit of IRQ_ENABLE %h", value, enabled));
    end

    // Offset frames done
    for (int s = 0; s < SLICES; s++) begin
      if (value[s]) begin
        frames_done[s]++;
        if (frames_done[s] < 16)
          frame_event_cycle[s][frames_done[s]] = rise;
        if (s == 0)
          frames_since_clear++;
        if (check_flags_at_frame && frames_done[s] <= fills && fills > 0
            && status[4+s] != expect_flags[frames_done[s]-1][s])
          fail($sformatf("slice %0d overflow flag %b after offset frame %0d, model %b",
                         s, status[4+s], frames_done[s], expect_flags[frames_done[s]-1][s]));
      end
    end

    // Overflow raised
    for (int s = 0; s < SLICES; s++) begin
      if (value[4+s]) begin
        if (overflow_rises[s] == overflow_rises_taken[s])
          fail($sformatf("IRQ_STATUS overflow bit of slice %0d set but its flag did not rise", s));
        overflow_bit_seen[s]    = 1'b1;
        overflow_rises_taken[s] = overflow_rises[s];
      end else if (rises[s] != overflow_rises_taken[s]) begin
        fail($sformatf("overflow flag of slice %0d rose but IRQ_STATUS bit %0d is clear", s, 4 + s));
        overflow_rises_taken[s] = rises[s];
      end
    end

    if (value[7:0] != 0) begin
      apb_write(ADDR_IRQ_STATUS, value);
      irq_high_since_clear = 1'b0;
      irq_settle           = 4;
    end
    if (value[0] && frame_count_check) begin
      apb_read(ADDR_FRAME_COUNT, count);
      if (count != frames_since_clear && count != frames_since_clear + 1)
        fail($sformatf("FRAME_COUNT %0d, slice 0 has done %0d offset frames", count, frames_since_clear));
    end
  endtask

  task automatic wait_frames(input int count, input real limit_ns);
    real start = $realtime;
    while (min_frames_done() < count) begin
      if (irq || irq_enable_shadow == 8'd0 || frames_lagging())
        poll_irq();
      else
        wait_pclk(4);
      if ($realtime - start > limit_ns) begin
        fail($sformatf("offset frame %0d not done after %0.0f ns", count, limit_ns));
        finish_bench();
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Accumulator readout
  // --------------------------------------------------------------------------
  int  last_fill_seen [0:SLICES*USED_WORDS-1];
  bit  covered_slice    [0:3];
  bit  covered_spectrum [0:1];
  bit  covered_tone     [0:6];
  bit  covered_bin      [0:31];
  int  words_checked    = 0;

  initial begin
    for (int i = 0; i < SLICES * USED_WORDS; i++)
      last_fill_seen[i] = 0;
  end

  bit poll_between_halves = 1'b1;

  task automatic read_word(input int slice, input int word, output logic [63:0] value, output bit ok);
    logic [31:0] real_part;
    apb_transfer(1'b0, acc_apb_address(slice, word, 1'b0), 32'd0, 1'b1);
    real_part = last_rdata;
    ok        = !last_aborted && !last_error;
    if (last_aborted) begin
      value = {32'd0, real_part};
      return;
    end

    // Register reads between the halves keep the held imaginary half
    if (irq && poll_between_halves)
      poll_irq();
    apb_transfer(1'b0, acc_apb_address(slice, word, 1'b1), 32'd0);
    ok    = ok && !last_aborted && !last_error;
    value = {last_rdata, real_part};
  endtask

  function automatic string word_name(input int slice, input int word);
    int address = word_address(word);
    return $sformatf("slice %0d %s tone %0d bin %0d", slice, address[8] ? "D" : "C",
                     address[7:5], address[4:0]);
  endfunction

  // A word matches the model after one of fills first..last; it never goes back
  task automatic check_word(input int slice, input int word, input logic [63:0] value,
                            input int first, input int last, output int matched);
    int index = slice * USED_WORDS + word;
    int address = word_address(word);
    matched = 0;
    if (first < 1)
      first = 1;
    if (last > fills)
      last = fills;
    for (int fill = last; fill >= first; fill--)
      if (value === expected_word(fill, slice, word) && (matched == 0 || fill >= last_fill_seen[index]))
        matched = fill;
    words_checked++;
    if (matched == 0) begin
      fail($sformatf("%s read %h, model after fill %0d %h, after fill %0d %h", word_name(slice, word),
                     value, first, expected_word(first, slice, word), last, expected_word(last, slice, word)));
      return;
    end
    if (matched < last_fill_seen[index])
      fail($sformatf("%s went back from fill %0d to fill %0d", word_name(slice, word),
                     last_fill_seen[index], matched));
    last_fill_seen[index]       = matched;
    covered_slice[slice]        = 1'b1;
    covered_spectrum[address[8]] = 1'b1;
    covered_tone[address[7:5]]  = 1'b1;
    covered_bin[address[4:0]]   = 1'b1;
  endtask

  function automatic int next_fill(input int slice);
    return (frames_done[slice] + 1 > fills) ? fills : frames_done[slice] + 1;
  endfunction

  task automatic read_and_check(input int slice, input int word, output int matched);
    logic [63:0] value;
    bit          ok;
    int          done;
    done    = frames_done[slice];
    matched = 0;
    read_word(slice, word, value, ok);
    if (!ok) begin
      fail($sformatf("readout of %s failed", word_name(slice, word)));
      return;
    end
    check_word(slice, word, value, done, done + 1, matched);
  endtask

  // --------------------------------------------------------------------------
  // CLEAR on a chosen clk phase
  // --------------------------------------------------------------------------
  // The slave takes a request on the second pclk edge after the call, and the
  // core end first samples it on the next clk edge. The write is held back
  // until that edge has the given parity from the core reset release, with
  // 1 ns clear of both clocks, so the resulting ctl_clear lands on a known
  // phase of the accumulator's alternating read and write slots.
  task automatic write_ctrl_on_parity(input logic [31:0] value, input int parity);
    real    launch_ns;
    real    capture_ns;
    longint capture_cycle;
    int     edges;
    forever begin
      @(posedge pclk);
      #0.5;
      launch_ns     = $realtime - 0.5 + 2.0 * pclk_period_ns;
      edges         = int'($floor((launch_ns - clk_edge_ns) / clk_period_ns)) + 1;
      capture_ns    = clk_edge_ns + edges * clk_period_ns;
      capture_cycle = clk_cycle + edges;
      if (capture_ns - launch_ns > 1.0 && capture_ns - launch_ns < clk_period_ns - 1.0
          && (capture_cycle - release_cycle) % 2 == parity)
        break;
    end
    apb_write(ADDR_CTRL, value);
  endtask

  // After a CLEAR in the post-processing of new_fill, and with no fill since,
  // every word holds its sum after old_fill or after new_fill. Results are
  // written bin by bin, so the last bin whose first word is new and the bin
  // after it hold the accumulate that the CLEAR cut.
  task automatic check_cut_frame(input int slice, input int old_fill, input int new_fill);
    logic [63:0] value;
    bit          ok;
    int          low = 0;
    int          high = 31;
    int          middle;
    int          last_new = -1;
    int          word;
    int          matched;

    while (low <= high) begin
      middle = (low + high) / 2;
      if (irq)
        poll_irq();
      read_word(slice, middle, value, ok);
      check_word(slice, middle, value, old_fill, new_fill, matched);
      if (matched == new_fill) begin
        last_new = middle;
        low      = middle + 1;
      end else begin
        high = middle - 1;
      end
    end

    for (int bin = last_new; bin <= last_new + 1; bin++) begin
      if (bin < 0 || bin > 31)
        continue;
      for (int tone = 0; tone < 7; tone++) begin
        for (int spectrum = 0; spectrum < 2; spectrum++) begin
          word = spectrum * 224 + tone * 32 + bin;
          if (irq)
            poll_irq();
          read_word(slice, word, value, ok);
          if (!ok)
            fail($sformatf("readout of %s after the CLEAR failed", word_name(slice, word)));
          else
            check_word(slice, word, value, old_fill, new_fill, matched);
        end
      end
    end
    if (verbose)
      $display("slice %0d: CLEAR cut the offset frame after bin %0d", slice, last_new);
  endtask

  // --------------------------------------------------------------------------
  // Control sequences
  // --------------------------------------------------------------------------
  logic [31:0] run_shadow = 32'd0;

  task automatic reset_both(input real length_ns);
    #0.3;
    rst_n   = 1'b0;
    presetn = 1'b0;
    #(length_ns);
    clk_monitor_on = 1'b1;
    apb_monitor_on = 1'b1;
    presetn = 1'b1;
    #0.7;
    rst_n = 1'b1;
    run_shadow = 32'd0;
    clear_frame_counts();
    wait_pclk(CORE_UP_EDGES + 1);
  endtask

  task automatic check_reset_values();
    logic [31:0] value;
    expect_read(ADDR_ID, ID_VALUE, "ID");
    expect_read(ADDR_CTRL, 32'd0, "CTRL");
    read_status(value);
    if (value != 32'd0)
      fail($sformatf("STATUS %h after reset", value));
    expect_read(ADDR_IRQ_STATUS, 32'd0, "IRQ_STATUS");
    expect_read(ADDR_IRQ_ENABLE, 32'd0, "IRQ_ENABLE");
    expect_read(ADDR_FRAME_COUNT, 32'd0, "FRAME_COUNT");
  endtask

  task automatic load_coefficients();
    if (status[1])
      fail("coefficient load started while a swap is pending");
    for (int w = 0; w < 64; w++)
      apb_write(ADDR_COEF + 16'(4 * w), coef_words[w]);
  endtask

  // A swap while the channelizer is idle takes effect at once
  task automatic swap_idle();
    logic [31:0] value;
    logic        old_active;
    old_active          = status[2];
    swap_window         = 1'b1;
    swap_active_changes = 0;
    apb_write(ADDR_CTRL, run_shadow | CTRL_SWAP);
    wait_clk(6);
    if (status[1])
      fail("swap requested while idle is still pending");
    if (!status[0] || status[2] == old_active || swap_active_changes != 1)
      fail($sformatf("swap while idle: status %h, ACTIVE_SET was %b", status, old_active));
    swap_window = 1'b0;
    read_status(value);
    expect_read(ADDR_CTRL, run_shadow, "CTRL after SWAP");
  endtask

  task automatic set_run(input bit run);
    run_shadow = run ? CTRL_RUN : 32'd0;
    apb_write(ADDR_CTRL, run_shadow);
  endtask

  task automatic start_processing(input logic [7:0] enable);
    load_coefficients();
    swap_idle();
    apb_write(ADDR_IRQ_ENABLE, {24'd0, enable});
    set_run(1'b1);
    stream_start();
  endtask

  // Frames must follow every 128 cycles from the first valid one
  task automatic expect_steady_frames();
    int seen = toggles;
    real start = $realtime;
    while (toggles == seen) begin
      wait_clk(1);
      if ($realtime - start > 20000.0) begin
        fail("no valid channelizer frame after the coefficient set was made active");
        finish_bench();
      end
    end
    steady_since = toggle_cycle;
  endtask

  // ==========================================================================
  // Test: workload
  // ==========================================================================
  task automatic test_workload();
    int          plan = 0;
    int          matched;
    int          cross_fill;
    int          offset_max = 0;
    logic [63:0] cross_value;
    logic [63:0] diff_value;
    bit          ok;
    bit          tone6_done = 1'b0;

    load_case("workload");
    deadline_ns = 700000.0;
    stream_junk = 1'b0;
    reset_both(200.0);
    check_reset_values();
    start_processing(8'hFF);
    expect_steady_frames();

    while (min_frames_done() < fills) begin
      if (irq) begin
        poll_irq();

      // Slice 3 has no next tone, so its D_6 equals C_6
      end else if (min_frames_done() >= 2 && !tone6_done) begin
        for (int bin = 0; bin < 32; bin++) begin
          if (irq)
            poll_irq();
          read_word(3, 192 + bin, cross_value, ok);
          check_word(3, 192 + bin, cross_value, frames_done[3], frames_done[3] + 1, cross_fill);
          read_word(3, 416 + bin, diff_value, ok);
          check_word(3, 416 + bin, diff_value, frames_done[3], frames_done[3] + 1, matched);
          if (matched == cross_fill && cross_value !== diff_value)
            fail($sformatf("slice 3 tone 6 bin %0d: D %h differs from C %h", bin, diff_value, cross_value));
        end
        tone6_done = 1'b1;

      // A changing subset of words in every offset frame
      end else if (min_frames_done() >= 1) begin
        read_and_check(plan % SLICES, ((plan / SLICES) * 151 + 7 * (plan / 1792)) % USED_WORDS, matched);
        plan++;
      end else begin
        wait_pclk(8);
      end
    end
    steady_since = -1;

    // Coverage of the readout
    for (int s = 0; s < SLICES; s++)
      if (!covered_slice[s])
        fail($sformatf("workload read no word of slice %0d", s));
    for (int t = 0; t < 7; t++)
      if (!covered_tone[t])
        fail($sformatf("workload read no word of tone %0d", t));
    for (int b = 0; b < 32; b++)
      if (!covered_bin[b])
        fail($sformatf("workload read no word of bin %0d", b));
    if (!covered_spectrum[0] || !covered_spectrum[1] || !tone6_done)
      fail("workload missed a spectrum or slice 3 tone 6");

    // Throughput
    for (int s = 0; s < SLICES; s++)
      for (int k = 2; k <= fills; k++)
        if (frame_event_cycle[s][k] - frame_event_cycle[s][k-1] > offset_max)
          offset_max = int'(frame_event_cycle[s][k] - frame_event_cycle[s][k-1]);
    for (int s = 0; s < SLICES; s++)
      for (int k = 1; k <= fills; k++)
        $display("workload: slice %0d offset frame %0d seen at clk cycle %0d", s, k, frame_event_cycle[s][k]);
    $display("workload: %0d words checked, %0d APB transfers, %0d valid frames", words_checked, apb_transfers, toggles);
    $display("FIGURE channelizer_frame_cycles %0d", frame_interval_max);
    $display("FIGURE offset_frame_cycles %0d", offset_max);

    // Readouts move the last write of each offset frame, never its event
    for (int s = 0; s < SLICES; s++)
      for (int k = 2; k <= fills; k++)
        if (frame_event_cycle[s][k] - frame_event_cycle[s][k-1] != 8192)
          fail($sformatf("slice %0d offset frames %0d and %0d are %0d cycles apart, expected 8192", s, k - 1, k,
                         frame_event_cycle[s][k] - frame_event_cycle[s][k-1]));
    if (frame_interval_max > 128)
      fail($sformatf("channelizer frames up to %0d cycles apart, limit 128", frame_interval_max));
    if (offset_max > 8192 || offset_max == 0)
      fail($sformatf("offset frames up to %0d cycles apart, limit 8192", offset_max));
  endtask

  // ==========================================================================
  // Test: registers, address decode and interrupts
  // ==========================================================================
  task automatic test_regs();
    logic [15:0] unmapped [0:13];
    logic [31:0] value;
    logic [63:0] word;
    bit          ok;

    unmapped = '{16'h0018, 16'h001C, 16'h0020, 16'h0040, 16'h0100, 16'h0800, 16'h0FFC,
                 16'h1100, 16'h1104, 16'h2000, 16'h4000, 16'h7FFC, 16'hC000, 16'hFFFC};

    load_case("small");
    deadline_ns = 250000.0;
    reset_both(150.0);
    check_reset_values();

    // Byte address bits 1:0 are ignored
    expect_read(16'h0001, ID_VALUE, "ID");
    expect_read(16'h0002, ID_VALUE, "ID");
    expect_read(16'h0003, ID_VALUE, "ID");

    // Unmapped addresses
    apb_write(ADDR_IRQ_ENABLE, 32'h0000_00A5);
    for (int i = 0; i < 14; i++) begin
      expect_error(1'b0, unmapped[i], 32'd0);
      expect_error(1'b1, unmapped[i], 32'hFFFF_FFFF);
    end
    expect_read(ADDR_IRQ_ENABLE, 32'h0000_00A5, "IRQ_ENABLE after unmapped writes");
    expect_read(ADDR_CTRL, 32'd0, "CTRL after unmapped writes");

    // Read-only registers ignore writes
    apb_write(ADDR_ID, 32'h0000_0000);
    apb_write(ADDR_STATUS, 32'hFFFF_FFFF);
    apb_write(ADDR_FRAME_COUNT, 32'hFFFF_FFFF);
    expect_read(ADDR_ID, ID_VALUE, "ID after write");
    expect_read(ADDR_FRAME_COUNT, 32'd0, "FRAME_COUNT after write");
    read_status(value);
    if (value != 32'd0)
      fail($sformatf("STATUS %h after write", value));

    // Coefficient window reads zero, accumulator window reads without error
    expect_read(ADDR_COEF, 32'd0, "COEF");
    expect_read(16'h10FC, 32'd0, "COEF");
    read_word(2, 17, word, ok);
    if (!ok)
      fail("accumulator read before any offset frame failed");

    // Read-write bits
    apb_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
    expect_read(ADDR_IRQ_ENABLE, 32'h0000_00FF, "IRQ_ENABLE");
    apb_write(16'h0013, 32'h0000_005A);
    expect_read(ADDR_IRQ_ENABLE, 32'h0000_005A, "IRQ_ENABLE through byte address 0x13");
    apb_write(ADDR_IRQ_ENABLE, 32'd0);
    expect_read(ADDR_IRQ_ENABLE, 32'd0, "IRQ_ENABLE");
    apb_write(ADDR_CTRL, 32'hFFFF_FFF8);
    expect_read(ADDR_CTRL, 32'd0, "CTRL");
    apb_write(ADDR_CTRL, 32'h0000_0001);
    expect_read(ADDR_CTRL, 32'h0000_0001, "CTRL");
    apb_write(ADDR_CTRL, 32'd0);
    apb_write(ADDR_IRQ_STATUS, 32'hFFFF_FFFF);
    expect_read(ADDR_IRQ_STATUS, 32'd0, "IRQ_STATUS");

    // Offset frame with every interrupt masked
    start_processing(8'h00);
    expect_steady_frames();
    forever begin
      apb_read(ADDR_IRQ_STATUS, value);
      if (value[3:0] == 4'hF)
        break;
      if (value[7:4] != 4'h0)
        fail($sformatf("IRQ_STATUS %h, overflow raised in a case without overflow", value));
      if ($realtime > 200000.0) begin
        fail("no offset frame done");
        finish_bench();
      end
      wait_pclk(100);
    end
    if (irq)
      fail("irq high with IRQ_ENABLE zero");
    apb_write(ADDR_IRQ_ENABLE, 32'h0000_0004);
    wait_clk(6);
    if (!irq)
      fail("irq low with IRQ_STATUS bit 2 set and enabled");
    apb_write(ADDR_IRQ_STATUS, 32'h0000_0001);
    wait_clk(6);
    if (!irq)
      fail("irq fell when a masked IRQ_STATUS bit was cleared");
    expect_read(ADDR_IRQ_STATUS, 32'h0000_000E, "IRQ_STATUS after clearing bit 0");
    apb_write(ADDR_IRQ_STATUS, 32'h0000_0004);
    wait_clk(6);
    if (irq)
      fail("irq high after its only enabled bit was cleared");
    apb_write(ADDR_IRQ_STATUS, 32'd0);
    expect_read(ADDR_IRQ_STATUS, 32'h0000_000A, "IRQ_STATUS after writing zero");
    apb_write(ADDR_IRQ_ENABLE, 32'h0000_00F5);
    wait_clk(6);
    if (irq)
      fail("irq high with no enabled bit set");
    apb_write(ADDR_IRQ_ENABLE, 32'h0000_0008);
    wait_clk(6);
    if (!irq)
      fail("irq low with IRQ_STATUS bit 3 set and enabled");
    apb_write(ADDR_IRQ_STATUS, 32'h0000_00FF);
    irq_high_since_clear = 1'b0;
    wait_clk(6);
    if (irq)
      fail("irq high after IRQ_STATUS was cleared");
    expect_read(ADDR_IRQ_STATUS, 32'd0, "IRQ_STATUS after clearing");
    expect_read(ADDR_FRAME_COUNT, 32'd1, "FRAME_COUNT after the first offset frame");

    // CLEAR zeroes FRAME_COUNT, pulses read zero
    clear_window = 1'b1;
    apb_write(ADDR_CTRL, CTRL_RUN | CTRL_CLEAR);
    expect_read(ADDR_CTRL, CTRL_RUN, "CTRL after CLEAR");
    expect_read(ADDR_FRAME_COUNT, 32'd0, "FRAME_COUNT after CLEAR");
    clear_window = 1'b0;
    steady_since = -1;
  endtask

  // ==========================================================================
  // Test: coefficient sets and a core reset alone
  // ==========================================================================
  task automatic core_reset_mid_traffic(input int slice, input int word, input bit stop_stream);
    real hold_ns;
    steady_since = -1;
    hold_ns = rand_below(40);
    fork
      begin
        apb_transfer(1'b0, acc_apb_address(slice, word, 1'b0), 32'd0);
        if (!last_error && last_rdata != expected_word(frames_done[slice], slice, word)[31:0]
            && last_rdata != expected_word(next_fill(slice), slice, word)[31:0])
          fail($sformatf("read in flight at the core reset returned %h", last_rdata));
      end
      begin
        #(40.0 + rand_below(80));
        rst_n = 1'b0;
        if (stop_stream)
          stream_on = 1'b0;
      end
    join
    wait (rst_n == 1'b0);
    wait_pclk(4);
    apb_transfer(1'b0, ADDR_ID, 32'd0);
    apb_transfer(1'b1, ADDR_IRQ_ENABLE, 32'h0000_00FF);
    #(hold_ns);
    rst_n = 1'b1;

    // Access in the first pclk cycle after the reset
    apb_transfer(1'b0, ADDR_ID, 32'd0);
    if (!last_error && last_rdata != ID_VALUE)
      fail($sformatf("ID read just after the core reset returned %h", last_rdata));
    run_shadow = 32'd0;
    clear_frame_counts();
    wait_pclk(CORE_UP_EDGES + 2);
  endtask

  task automatic test_coef_reset();
    logic [31:0] value;
    logic [63:0] word;
    logic [63:0] kept [0:47];
    bit          ok;
    int          matched;
    int          rejected = 0;
    int          accepted = 0;
    int          target;
    int          seen;

    load_case("small");
    deadline_ns = 550000.0;
    reset_both(150.0);
    check_reset_values();

    // Both sets hold the case's coefficients, so a swap is invisible
    load_coefficients();
    swap_idle();
    load_coefficients();
    apb_write(ADDR_IRQ_ENABLE, 32'h0000_000F);
    set_run(1'b1);
    stream_start();
    expect_steady_frames();

    // Writes while a swap is pending are rejected; one that got through
    // would corrupt the set that becomes active and fail the comparison.
    for (int i = 0; i < 8; i++) begin
      wait_clk(rand_below(128));
      swap_window         = 1'b1;
      swap_active_changes = 0;
      apb_write(ADDR_CTRL, run_shadow | CTRL_SWAP);
      target             = rand_below(64);
      pending_high_count = 0;
      pending_low_count  = 0;
      coef_write_watch   = 1'b1;
      apb_transfer(1'b1, ADDR_COEF + 16'(4 * target), ~coef_words[target]);
      coef_write_watch   = 1'b0;
      if (last_error) begin
        rejected++;
        if (pending_high_count == 0)
          fail("coefficient write rejected while no swap was pending");
      end else begin
        accepted++;
        if (pending_low_count == 0)
          fail("coefficient write accepted while a swap was pending");
        apb_write(ADDR_COEF + 16'(4 * target), coef_words[target]);
      end
      seen = 0;
      while (status[1] && seen < 400) begin
        wait_clk(1);
        seen++;
      end
      wait_clk(4);
      if (swap_active_changes != 1)
        fail($sformatf("ACTIVE_SET changed %0d times for one swap", swap_active_changes));
      swap_window = 1'b0;
    end
    $display("coef_reset: %0d coefficient writes met a pending swap, %0d came after it", rejected, accepted);
    if (rejected < 2)
      fail($sformatf("only %0d coefficient writes met a pending swap", rejected));

    // Writes reach only the inactive set, so garbage there leaves fill 1 intact
    for (int w = 0; w < 64; w += 5)
      apb_write(ADDR_COEF + 16'(4 * w), coef_words[w] ^ 32'h5A5A_A5A5);
    for (int w = 0; w < 64; w += 5)
      apb_write(ADDR_COEF + 16'(4 * w), coef_words[w]);

    // First offset frame
    wait_frames(1, 200000.0);
    for (int i = 0; i < 48; i++) begin
      read_word(i % SLICES, (i * 37) % USED_WORDS, word, ok);
      check_word(i % SLICES, (i * 37) % USED_WORDS, word, 1, 1, matched);
    end

    // Core reset while samples stream and post-processing may run; the
    // restart follows the model's convention, so every stage must come out
    // of the reset clean for the first offset frame to match
    core_reset_mid_traffic(1, 100, 1'b1);
    check_reset_values();
    start_processing(8'h0F);
    expect_steady_frames();
    wait_frames(1, 200000.0);
    for (int i = 0; i < 48; i++) begin
      read_word(i % SLICES, (i * 41 + 3) % USED_WORDS, word, ok);
      check_word(i % SLICES, (i * 41 + 3) % USED_WORDS, word, 1, 1, matched);
    end

    // Second core reset during the post-processing of fill 2
    forever begin
      if (irq)
        poll_irq();
      if (frames_done[0] >= 2) begin
        fail("second offset frame finished before its post-processing was seen");
        break;
      end
      apb_read(acc_apb_address(0, 0, 1'b0), value);
      if (value == expected_word(2, 0, 0)[31:0])
        break;
    end
    stream_wrap = 1'b1;
    core_reset_mid_traffic(2, 7, 1'b0);
    for (int i = 0; i < 48; i++) begin
      read_word(i % SLICES, (i * 37) % USED_WORDS, word, ok);
      check_word(i % SLICES, (i * 37) % USED_WORDS, word, 1, 2, matched);
      kept[i] = word;
    end

    // Nothing is sent or accumulated until a set is loaded and swapped
    check_reset_values();
    set_run(1'b1);
    seen = toggles;
    wait_clk(40 * 128);
    if (toggles != seen)
      fail("channelizer frames sent after a core reset with no coefficient set");
    read_status(value);
    if (value != 32'd0)
      fail($sformatf("STATUS %h after a core reset with no coefficient set", value));
    expect_read(ADDR_IRQ_STATUS, 32'd0, "IRQ_STATUS after a core reset");
    expect_read(ADDR_FRAME_COUNT, 32'd0, "FRAME_COUNT after a core reset");
    for (int i = 0; i < 48; i++) begin
      read_word(i % SLICES, (i * 37) % USED_WORDS, word, ok);
      if (!ok || word !== kept[i])
        fail($sformatf("%s changed from %h to %h with no coefficient set", word_name(i % SLICES, (i * 37) % USED_WORDS),
                       kept[i], word));
    end

    // Reload and swap while samples stream
    load_coefficients();
    swap_window         = 1'b1;
    swap_active_changes = 0;
    apb_write(ADDR_CTRL, run_shadow | CTRL_SWAP);
    pending_high_count  = 0;
    pending_low_count   = 0;
    coef_write_watch    = 1'b1;
    apb_transfer(1'b1, ADDR_COEF, coef_words[0]);
    coef_write_watch    = 1'b0;
    if (last_error && pending_high_count == 0)
      fail("coefficient write rejected while no swap was pending");
    if (!last_error && pending_low_count == 0)
      fail("coefficient write accepted while a swap was pending");
    seen = 0;
    while (status[1] && seen < 400) begin
      wait_clk(1);
      seen++;
    end
    wait_clk(4);
    if (!status[0] || swap_active_changes != 1)
      fail($sformatf("reload and swap after the core reset: status %h", status));
    swap_window = 1'b0;
    expect_steady_frames();
    wait_clk(8 * 128);
    read_status(value);
    if (value[3:0] != 4'b1101)
      fail($sformatf("STATUS %h after reload and swap", value));
    steady_since = -1;
  endtask

  // ==========================================================================
  // Test: APB reset alone, during accumulator reads and writes
  // ==========================================================================
  task automatic test_apb_reset();
    logic [63:0] word;
    logic [31:0] value;
    logic [31:0] expected_old;
    logic [31:0] expected_new;
    bit          ok;
    int          matched;
    int          x_word;
    int          y_word;
    int          slice;
    real         offset;
    int          trials;

    load_case("small");
    deadline_ns = 350000.0;
    reset_both(150.0);

    // Samples with gaps, which move every frame and beat off the 128-cycle grid
    stream_gaps     = 1'b1;
    frame_gap_limit = 32 * 7 + 8;
    start_processing(8'h0F);
    expect_steady_frames();
    wait_frames(1, 200000.0);

    trials = 60;
    void'($value$plusargs("trials=%d", trials));
    for (int i = 0; i < trials; i++) begin
      if (irq)
        poll_irq();
      slice  = i % SLICES;
      x_word = rand_below(USED_WORDS);
      y_word = (x_word + 1 + rand_below(USED_WORDS - 1)) % USED_WORDS;
      offset = 2.0 + i * 3.7 + (rand32() % 100) / 100.0;

      // Read of X cut by the APB reset
      fork
        begin
          apb_transfer(1'b0, acc_apb_address(slice, x_word, 1'b0), 32'd0);
          if (!last_aborted && !last_error
              && last_rdata != expected_word(frames_done[slice], slice, x_word)[31:0]
              && last_rdata != expected_word(next_fill(slice), slice, x_word)[31:0])
            fail($sformatf("read of %s returned %h", word_name(slice, x_word), last_rdata));
        end
        begin
          #(offset);
          presetn = 1'b0;
        end
      join
      wait (presetn == 1'b0);
      #(RESET_MIN_NS);
      presetn = 1'b1;

      // Y in the first pclk cycle after the reset, then X again
      read_word(slice, y_word, word, ok);
      if (!ok)
        fail($sformatf("read of %s after the APB reset failed", word_name(slice, y_word)));
      else
        check_word(slice, y_word, word, frames_done[slice], frames_done[slice] + 1, matched);
      apb_transfer(1'b0, acc_apb_address(slice, x_word, 1'b1), 32'd0);
      if (last_error || last_aborted
          || (last_rdata != expected_word(frames_done[slice], slice, x_word)[63:32]
              && last_rdata != expected_word(next_fill(slice), slice, x_word)[63:32]))
        fail($sformatf("imaginary half of %s after the APB reset read %h", word_name(slice, x_word), last_rdata));
      read_and_check(slice, x_word, matched);
    end

    // Register write cut by the APB reset: all or nothing
    for (int i = 0; i < 24; i++) begin
      expected_old = {24'd0, irq_enable_shadow};
      expected_new = {24'd0, 8'(rand32())};
      if (expected_new == expected_old)
        expected_new ^= 32'h20;
      irq_enable_known = 1'b0;
      offset = 2.0 + i * 7.1;
      fork
        apb_transfer(1'b1, ADDR_IRQ_ENABLE, expected_new);
        begin
          #(offset);
          presetn = 1'b0;
        end
      join
      wait (presetn == 1'b0);
      #(RESET_MIN_NS + rand_below(20));
      presetn = 1'b1;
      apb_read(ADDR_IRQ_ENABLE, value);
      if (value != expected_old && value != expected_new)
        fail($sformatf("IRQ_ENABLE %h after a write cut by the APB reset, expected %h or %h",
                       value, expected_old, expected_new));
      irq_enable_shadow = value[7:0];
      irq_enable_known  = 1'b1;
      irq_settle        = 4;
      apb_write(ADDR_IRQ_ENABLE, 32'h0000_000F);
      if (irq)
        poll_irq();
    end
    steady_since = -1;
  endtask

  // ==========================================================================
  // Test: readout against accumulation, real and imaginary halves
  // ==========================================================================
  task automatic test_readout();
    logic [63:0] word;
    logic [63:0] previous;
    logic [31:0] value;
    bit          ok;
    int          matched;
    int          hammer [0:5];
    int          hammer_slice [0:5];
    bit          saw_old [0:5];
    bit          saw_new [0:5];
    int          crossed = 0;
    int          x_word = 30;
    int          y_word = 200;
    int          round;
    int          pick;

    load_case("small");
    deadline_ns = 400000.0;
    reset_both(150.0);

    // Only slice 0's offset frame raises irq, so its rise times that slice
    start_processing(8'h01);
    expect_steady_frames();
    wait_frames(1, 200000.0);

    // Real half of X, then only register reads until the next offset frame
    previous = expected_word(1, 0, x_word);
    apb_read(acc_apb_address(0, x_word, 1'b0), value);
    if (value != previous[31:0])
      fail($sformatf("real half of %s read %h, model %h", word_name(0, x_word), value, previous[31:0]));
    wait_frames(2, 100000.0);
    apb_read(ADDR_STATUS, value);
    apb_read(acc_apb_address(0, x_word, 1'b1), value);
    if (value != previous[63:32])
      fail($sformatf("imaginary half of %s read %h, expected the held %h", word_name(0, x_word), value, previous[63:32]));

    // The held half serves one read only
    apb_read(acc_apb_address(0, x_word, 1'b1), value);
    if (value != expected_word(2, 0, x_word)[63:32])
      fail($sformatf("second imaginary read of %s returned %h, model %h", word_name(0, x_word), value,
                     expected_word(2, 0, x_word)[63:32]));

    // Any other accumulator read between drops the held half
    apb_read(acc_apb_address(0, x_word, 1'b0), value);
    apb_read(acc_apb_address(1, y_word, 1'b0), value);
    apb_read(acc_apb_address(0, x_word, 1'b1), value);
    if (value != expected_word(2, 0, x_word)[63:32])
      fail($sformatf("imaginary half of %s read %h after another read, model %h", word_name(0, x_word),
                     value, expected_word(2, 0, x_word)[63:32]));
    apb_read(acc_apb_address(1, y_word, 1'b1), value);
    if (value != expected_word(2, 1, y_word)[63:32])
      fail($sformatf("imaginary half of %s read %h, model %h", word_name(1, y_word), value,
                     expected_word(2, 1, y_word)[63:32]));
    if (expected_word(1, 0, x_word)[63:32] == expected_word(2, 0, x_word)[63:32])
      fail("case gives the hold test no change to see");

    // Hammer a few words through the accumulation of the third fill
    hammer       = '{0, 13, 31, 224 + 5, 224 + 31, 100};
    hammer_slice = '{0, 0, 0, 0, 0, 3};
    for (int i = 0; i < 6; i++) begin
      saw_old[i] = 1'b0;
      saw_new[i] = 1'b0;
    end
    round = 0;
    while (min_frames_done() < 3) begin
      if (irq || frames_lagging()) begin
        poll_irq();
      end else begin
        pick = round % 6;
        read_word(hammer_slice[pick], hammer[pick], word, ok);
        if (!ok)
          fail("hammered readout failed");
        check_word(hammer_slice[pick], hammer[pick], word, 2, 3, matched);
        if (matched == 2)
          saw_old[pick] = 1'b1;
        if (matched == 3)
          saw_new[pick] = 1'b1;
        round++;
      end
    end
    for (int i = 0; i < 6; i++) begin
      read_word(hammer_slice[i], hammer[i], word, ok);
      check_word(hammer_slice[i], hammer[i], word, 3, 3, matched);
      if (saw_old[i] && saw_new[i])
        crossed++;
    end
    $display("readout: %0d hammered words seen before and after their accumulate, %0d reads", crossed, round);
    if (crossed == 0)
      fail("no hammered read saw a word change");

    // Hammered reads delayed the last writes of fill 3 but not of fill 2
    for (int k = 2; k <= 3; k++)
      if (frame_event_cycle[0][k] - frame_event_cycle[0][k-1] != 8192)
        fail($sformatf("slice 0 offset frames %0d and %0d are %0d cycles apart, expected 8192", k - 1, k,
                       frame_event_cycle[0][k] - frame_event_cycle[0][k-1]));
    steady_since = -1;
  endtask

  // ==========================================================================
  // Test: saturation and the overflow flag
  // ==========================================================================
  task automatic test_overflow();
    logic [31:0] value;
    logic [63:0] word;
    bit          ok;
    int          matched;
    int          saturated = 0;
    int          checked = 2;
    logic [31:0] part_real;
    logic [31:0] part_imag;

    load_case("overflow");
    deadline_ns = 500000.0;
    reset_both(150.0);
    start_processing(8'hFF);
    expect_steady_frames();
    wait_frames(checked, 300000.0);

    // Every word with a saturated or clipped part, and a spread of others
    for (int s = 0; s < SLICES; s++) begin
      for (int w = 0; w < USED_WORDS; w++) begin
        word      = expected_word(checked, s, w);
        part_real = word[31:0];
        part_imag = word[63:32];
        if (part_real == 32'h7FFF_FFFF || part_real == 32'h8000_0000
            || part_imag == 32'h7FFF_FFFF || part_imag == 32'h8000_0000 || w % 29 == s) begin
          if (irq)
            poll_irq();
          read_and_check(s, w, matched);
          if (word[31:0] == 32'h7FFF_FFFF || word[63:32] == 32'h7FFF_FFFF
              || word[31:0] == 32'h8000_0000 || word[63:32] == 32'h8000_0000)
            saturated++;
        end
      end
    end
    $display("overflow: %0d words at a 32-bit limit read", saturated);
    if (saturated == 0)
      fail("overflow case has no word at a 32-bit limit");

    read_status(value);
    if (value[7:4] != expect_flags[checked-1][3:0])
      fail($sformatf("STATUS overflow bits %b, model %b", value[7:4], expect_flags[checked-1][3:0]));
    for (int s = 0; s < SLICES; s++)
      if (overflow_bit_seen[s] != expect_flags[checked-1][s])
        fail($sformatf("IRQ_STATUS overflow bit of slice %0d seen %b, model %b", s, overflow_bit_seen[s],
                       expect_flags[checked-1][s]));
    if (expect_flags[checked-1][3:0] == 4'h0 || expect_flags[checked-1][3:0] == 4'hF)
      fail("overflow case should raise the flag in some slices only");

    // Wait for the post-processing of the next fill
    forever begin
      if (irq)
        poll_irq();
      if (frames_done[0] > checked) begin
        fail("next offset frame finished before its post-processing was seen");
        break;
      end
      apb_read(acc_apb_address(0, 0, 1'b0), value);
      if (value == expected_word(checked + 1, 0, 0)[31:0])
        break;
    end

    // CLEAR on the slot phase that the clear run does not use, with RUN low
    // so that every word keeps what the cut offset frame left
    wait_clk(rand_below(200));
    clear_window = 1'b1;
    write_ctrl_on_parity(CTRL_CLEAR, 1);
    run_shadow = 32'd0;
    wait_clk(16);
    if (status[7:4] != 4'h0)
      fail($sformatf("overflow flags %b after CLEAR", status[7:4]));
    clear_window = 1'b0;
    read_status(value);
    apb_read(ADDR_IRQ_STATUS, value);
    if (value[7:4] != 4'h0)
      fail($sformatf("IRQ_STATUS %h after CLEAR lowered the flags", value));
    expect_read(ADDR_FRAME_COUNT, 32'd0, "FRAME_COUNT after CLEAR");

    // Nothing accumulates after the CLEAR, so no flag may rise again
    for (int s = 0; s < SLICES; s++)
      check_cut_frame(s, checked, checked + 1);
    if (status[7:4] != 4'h0)
      fail($sformatf("overflow flags %b rose after CLEAR with RUN low", status[7:4]));
    steady_since = -1;
  endtask

  // ==========================================================================
  // Test: CLEAR during post-processing
  // ==========================================================================
  task automatic test_clear();
    logic [63:0] word;
    logic [31:0] value;
    bit          ok;
    int          matched;
    int          clear_frame;
    int          seen;
    longint      clear_cycle;
    bit          alive [0:MAX_CANDIDATES-1];
    int          survivors;
    int          chosen;
    int          stride;
    load_case("clear");
    deadline_ns = 1100000.0;
    reset_both(150.0);
    start_processing(8'h0F);
    expect_steady_frames();
    wait_frames(1, 200000.0);
    read_and_check(0, 0, matched);

    // Watch the first result word until the second fill's results arrive
    forever begin
      if (irq)
        poll_irq();
      if (min_frames_done() >= 2 || frames_done[0] >= 2) begin
        fail("second offset frame finished before its post-processing was seen");
        finish_bench();
      end
      apb_read(acc_apb_address(0, 0, 1'b0), value);
      if (value == expected_word(2, 0, 0)[31:0])
        break;
      if (value != expected_word(1, 0, 0)[31:0])
        fail($sformatf("first result word read %h during post-processing", value));
    end

    // CLEAR just after a frame strobe, on the other slot phase than the
    // overflow run's
    seen = toggles;
    while (toggles == seen)
      wait_clk(1);
    clear_frame  = toggles + 2;
    clear_window = 1'b1;
    write_ctrl_on_parity(CTRL_RUN | CTRL_CLEAR, 0);
    clear_cycle = clk_cycle;
    wait_clk(16);
    if (status[7:4] != 4'h0)
      fail($sformatf("overflow flags %b after CLEAR", status[7:4]));
    clear_window = 1'b0;
    expect_read(ADDR_FRAME_COUNT, 32'd0, "FRAME_COUNT after CLEAR");
    frames_since_clear = 0;
    $display("clear: CLEAR issued after the strobe of channelizer frame %0d", clear_frame);
    if (clear_frame < candidate_first || clear_frame + 4 > candidate_first + candidate_count - 1) begin
      fail($sformatf("CLEAR at frame %0d is outside the case's candidate window %0d to %0d",
                     clear_frame, candidate_first, candidate_first + candidate_count - 1));
      finish_bench();
    end

    // Let the new fill start, then stop further fills so the words hold
    seen = toggles;
    while (toggles < seen + 4)
      wait_clk(1);
    set_run(1'b0);

    // The new fill is not post-processed for another 120 us, so the words
    // still show where the CLEAR cut fill 2
    for (int s = 0; s < SLICES; s++)
      check_cut_frame(s, 1, 2);
    if (clk_cycle - clear_cycle > 12000)
      fail("cut offset frame read too late, the new fill may have reached the accumulators");
    for (int s = 0; s < SLICES; s++)
      frames_done[s] = 0;
    check_flags_at_frame = 1'b0;
    while (min_frames_done() < 1) begin
      if (irq)
        poll_irq();
      else
        wait_pclk(8);
      if (frames_done[0] + frames_done[1] + frames_done[2] + frames_done[3] > 0
          && clk_cycle - clear_cycle < 63 * 128)
        fail("offset frame done less than 64 frames after CLEAR");
    end
    steady_since = -1;

    // Every word of slices 0 and 3, and a third of the others, comes from
    // one fill started after the CLEAR
    for (int s = 0; s < SLICES; s++) begin
      for (int c = 0; c < candidate_count; c++)
        alive[c] = (candidate_first + c >= clear_frame) && (candidate_first + c <= clear_frame + 4);
      stride = (s == 0 || s == 3) ? 1 : 3;
      for (int w = s % stride; w < USED_WORDS; w += stride) begin
        if (irq)
          poll_irq();
        read_word(s, w, word, ok);
        if (!ok)
          fail("readout after CLEAR failed");
        survivors = 0;
        for (int c = 0; c < candidate_count; c++) begin
          if (alive[c] && word !== candidate_word(c, s, w))
            alive[c] = 1'b0;
          if (alive[c])
            survivors++;
        end
        if (survivors == 0) begin
          fail($sformatf("%s read %h, matches no fill started after the CLEAR (frame %0d: %h)",
                         word_name(s, w), word, clear_frame + 1, candidate_word(clear_frame + 1 - candidate_first, s, w)));
          break;
        end
      end
      chosen = -1;
      for (int c = candidate_count - 1; c >= 0; c--)
        if (alive[c])
          chosen = c;
      if (chosen >= 0) begin
        $display("clear: slice %0d matches the fill started at frame %0d", s, candidate_first + chosen);
        if (status[4+s] != candidate_flags[chosen][s])
          fail($sformatf("slice %0d overflow flag %b after CLEAR, model %b", s, status[4+s], candidate_flags[chosen][s]));
      end
    end
  endtask

  // ==========================================================================
  // Test: minimum-length resets in every cycle of a transfer
  // ==========================================================================
  task automatic test_reset_sweep();
    logic [31:0] value;
    logic [7:0]  original;
    logic [7:0]  written;
    real         offset;
    real         step = 3.0;
    bit          core;
    bit          apb;
    bit          write;
    int          points;

    void'($value$plusargs("step_ns=%f", step));
    deadline_ns = 600000.0;
    irq_must_be_low = 1'b1;

    // From the start state straight into minimum-length resets
    reset_both(RESET_MIN_NS);
    apb_transfer(1'b0, ADDR_ID, 32'd0);
    if (!last_error && last_rdata != ID_VALUE)
      fail($sformatf("first ID read returned %h", last_rdata));
    wait_pclk(4);
    check_reset_values();

    points = int'(230.0 / step);
    for (int mode = 0; mode < 6; mode++) begin
      core  = (mode % 3) != 1;
      apb   = (mode % 3) != 0;
      write = mode >= 3;
      for (int i = 0; i < points; i++) begin
        original  = 8'(rand32() | 32'h1);
        written = ~original;
        apb_write(ADDR_IRQ_ENABLE, {24'd0, original});
        irq_enable_known = 1'b0;
        offset = i * step + (rand32() % 100) / 100.0;

        // Transfer under test, reset asserted offset ns after its setup edge
        @(posedge pclk);
        #1;
        fork
          apb_transfer(write, ADDR_IRQ_ENABLE, {24'd0, written});
          begin
            #(pclk_period_ns - 1.0 + offset - 15.0);
            if (core)
              rst_n = 1'b0;
            if (apb)
              presetn = 1'b0;
          end
        join
        if (!last_aborted && !write && !last_error && last_rdata != {24'd0, original})
          fail($sformatf("IRQ_ENABLE read cut by a reset returned %h, register held %h", last_rdata, original));
        if (!last_aborted && !core && last_error)
          fail("transfer cut by the APB reset alone ended with apb_pslverr");
        wait (rst_n == 1'b0 || presetn == 1'b0);
        #(RESET_MIN_NS);
        rst_n   = 1'b1;
        presetn = 1'b1;
        run_shadow = 32'd0;

        // Access in the first pclk cycle after the reset
        apb_transfer(1'b0, ADDR_ID, 32'd0);
        if (last_aborted || (!last_error && last_rdata != ID_VALUE))
          fail($sformatf("ID read just after the reset returned %h (pslverr %b)", last_rdata, last_error));
        if (!core && last_error)
          fail("ID read just after the APB reset alone ended with apb_pslverr");
        wait_pclk(CORE_UP_EDGES + 1);
        apb_read(ADDR_IRQ_ENABLE, value);
        if (core && value != 32'd0)
          fail($sformatf("IRQ_ENABLE %h after a core reset (mode %0d, offset %0.1f ns)", value, mode, offset - 15.0));
        if (!core && value != {24'd0, original} && !(write && value == {24'd0, written}))
          fail($sformatf("IRQ_ENABLE %h after an APB reset, was %h, written %h (offset %0.1f ns)",
                         value, original, written, offset - 15.0));
        irq_enable_shadow = value[7:0];
        irq_enable_known  = 1'b1;
      end
    end
    check_reset_values();
  endtask

  // ==========================================================================
  // Test selection
  // ==========================================================================
  int test_number   = -1;
  bit test_finished = 1'b0;

  // One process per test keeps the generated code in separate functions
  initial begin wait (test_number == 0); test_workload();    test_finished = 1'b1; end
  initial begin wait (test_number == 1); test_regs();        test_finished = 1'b1; end
  initial begin wait (test_number == 2); test_coef_reset();  test_finished = 1'b1; end
  initial begin wait (test_number == 3); test_apb_reset();   test_finished = 1'b1; end
  initial begin wait (test_number == 4); test_readout();     test_finished = 1'b1; end
  initial begin wait (test_number == 5); test_overflow();    test_finished = 1'b1; end
  initial begin wait (test_number == 6); test_clear();       test_finished = 1'b1; end
  initial begin wait (test_number == 7); test_reset_sweep(); test_finished = 1'b1; end

  initial begin
    string name;
    for (int s = 0; s < SLICES; s++)
      frames_done[s] = 0;
    if (!$value$plusargs("test=%s", name))
      name = "workload";
    case (name)
      "workload":    test_number = 0;
      "regs":        test_number = 1;
      "coef_reset":  test_number = 2;
      "apb_reset":   test_number = 3;
      "readout":     test_number = 4;
      "overflow":    test_number = 5;
      "clear":       test_number = 6;
      "reset_sweep": test_number = 7;
      default: begin
        fail({"unknown test ", name});
        finish_bench();
      end
    endcase
    wait (test_finished);
    $display("test %s done at %0.1f us, %0d clk cycles", name, $realtime / 1000.0, clk_cycle);
    finish_bench();
  end

endmodule
