// ----------------------------------------------------------------------------
// pna_slice_accum.v : slice accumulator, readout and overflow flag
// ----------------------------------------------------------------------------
module pna_slice_accum (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        clear,
  input  wire        fill_done,

  input  wire        pp_valid,
  input  wire        pp_spectrum,
  input  wire [2:0]  pp_tone,
  input  wire [4:0]  pp_bin,
  input  wire [31:0] pp_re,
  input  wire [31:0] pp_im,
  input  wire        pp_last,
  input  wire        pp_clip,
  output reg         pp_ready,

  input  wire        acc_req,
  input  wire [8:0]  acc_addr,
  output reg         acc_valid,
  output reg  [63:0] acc_data,
  output reg         evt_frame,
  output reg         evt_overflow,

  output reg         acc_mem_en,
  output reg         acc_mem_we,
  output reg  [8:0]  acc_mem_addr,
  output reg  [63:0] acc_mem_wdata,
  input  wire [63:0] acc_mem_rdata
);

  // --------------------------------------------------------------------------
  // Slot schedule
  // --------------------------------------------------------------------------
  // Port cycles alternate between read slots and write slots. Accumulates
  // and readouts read in read slots, and an accumulate writes back three
  // cycles after its read, which always lands in a write slot. Each port
  // cycle is chosen one cycle ahead, and read_slot_next marks the cycles
  // that choose a read slot.

  reg        read_slot_next;
  reg        readout_pending;
  reg  [8:0] readout_address;

  wire       accept;
  wire       issue_readout;
  wire [8:0] issue_address;
  wire [8:0] result_address;

  // Read stage valids
  reg        read_accumulate;
  reg        read_readout;

  // Capture stage valids
  reg        capture_accumulate;
  reg        capture_readout;

  // Merge stage valids
  reg        merge_accumulate;
  reg        merge_readout;

  reg        write_last;
  reg        write_overflow;
  reg        forward;
  reg        overwrite;

  assign result_address = {pp_spectrum, pp_tone, pp_bin};
  assign accept = pp_valid & pp_ready & ~clear;

  // A request that arrives while a result is taken waits for the next read
  // slot, so at most one accumulate is served ahead of it.
  assign issue_readout = read_slot_next & (readout_pending | (acc_req & ~accept));
  assign issue_address = readout_pending ? readout_address : acc_addr;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_slot_next <= 1'b0;
      readout_pending <= 1'b0;
      pp_ready <= 1'b0;
    end else begin
      read_slot_next <= ~read_slot_next;
      readout_pending <= (readout_pending | acc_req) & ~issue_readout;
      pp_ready <= ~read_slot_next & ~readout_pending & ~acc_req;
    end
  end

  always @(posedge clk) begin
    if (acc_req) begin
      readout_address <= acc_addr;
    end
  end

  // --------------------------------------------------------------------------
  // Operand banks
  // --------------------------------------------------------------------------

  wire        operand_clock;
  wire        merge_clock;
  reg  [8:0]  operand_address;
  reg  [31:0] operand_real;
  reg  [31:0] operand_imaginary;
  reg         operand_last;
  reg         operand_clip;
  reg  [8:0]  merge_address;
  reg  [31:0] merge_real;
  reg  [31:0] merge_imaginary;
  reg         merge_last;
  reg         merge_clip;

  pna_clock_gate u_operand_gate (
    .clk     (clk),
    .enable  (accept),
    .scan_en (scan_en),
    .gclk    (operand_clock)
  );

  always @(posedge operand_clock) begin
    operand_address <= result_address;
    operand_real <= pp_re;
    operand_imaginary <= pp_im;
    operand_last <= pp_last;
    operand_clip <= pp_clip;
  end

  pna_clock_gate u_merge_gate (
    .clk     (clk),
    .enable  (capture_accumulate),
    .scan_en (scan_en),
    .gclk    (merge_clock)
  );

  always @(posedge merge_clock) begin
    merge_address <= operand_address;
    merge_real <= operand_real;
    merge_imaginary <= operand_imaginary;
    merge_last <= operand_last;
    merge_clip <= operand_clip;
  end

  // --------------------------------------------------------------------------
  // Pipeline control
  // --------------------------------------------------------------------------
  // A clear drops every accumulate not yet in the port as a write. Readouts
  // go on, because control waits for every reply.

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_accumulate <= 1'b0;
      read_readout <= 1'b0;
      capture_accumulate <= 1'b0;
      capture_readout <= 1'b0;
      merge_accumulate <= 1'b0;
      merge_readout <= 1'b0;
    end else begin
      read_accumulate <= accept;
      read_readout <= issue_readout;
      capture_accumulate <= read_accumulate & ~clear;
      capture_readout <= read_readout;
      merge_accumulate <= capture_accumulate & ~clear;
      merge_readout <= capture_readout;
    end
  end

  // --------------------------------------------------------------------------
  // Read data capture
  // --------------------------------------------------------------------------

  wire        capture_clock;
  reg  [63:0] read_data;

  pna_clock_gate u_capture_gate (
    .clk     (clk),
    .enable  (capture_accumulate | capture_readout),
    .scan_en (scan_en),
    .gclk    (capture_clock)
  );

  always @(posedge capture_clock) begin
    read_data <= acc_mem_rdata;
  end

  // --------------------------------------------------------------------------
  // Forwarding compare
  // --------------------------------------------------------------------------
  // Only the write in the port during the capture stage is missed by the
  // read, since every earlier write lands before it. The compare and the
  // write-instead-of-add choice are registered here so that the merge stage
  // starts its add from flop selects. Write-instead-of-add adds to zero, and
  // the value taken is the one the flag will hold during the merge.

  wire [8:0] capture_address;
  wire       hit;
  wire       overwrite_next;
  reg        add_memory;
  reg        add_forward;

  assign capture_address = capture_readout ? readout_address : operand_address;
  assign hit = acc_mem_en & acc_mem_we & (acc_mem_addr == capture_address);
  assign overwrite_next = clear | (overwrite & ~write_last);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      forward <= 1'b0;
      add_memory <= 1'b0;
      add_forward <= 1'b0;
    end else begin
      forward <= hit;
      add_memory <= ~hit & ~overwrite_next;
      add_forward <= hit & ~overwrite_next;
    end
  end

  // --------------------------------------------------------------------------
  // Saturating add
  // --------------------------------------------------------------------------

  wire [63:0] previous;
  wire [63:0] addend;
  wire [63:0] total;
  wire [1:0]  saturate;
  wire        overflow;

  assign previous = (read_data & {64{add_memory}}) | (acc_mem_wdata & {64{add_forward}});
  assign addend = {merge_imaginary, merge_real};

  genvar part;
  generate
    for (part = 0; part < 2; part = part + 1) begin : g_part
      wire [32:0] sum;
      wire [31:0] limit;

      assign sum = {previous[32*part+31], previous[32*part +: 32]} + {addend[32*part+31], addend[32*part +: 32]};
      assign limit = {sum[32], {31{~sum[32]}}};
      assign saturate[part] = sum[32] ^ sum[31];
      assign total[32*part +: 32] = saturate[part] ? limit : sum[31:0];
    end
  endgenerate

  assign overflow = merge_clip | (|saturate);

  // --------------------------------------------------------------------------
  // Memory port
  // --------------------------------------------------------------------------

  wire       write_back;
  reg        port_enable;
  reg        port_write;
  reg  [8:0] port_address;
  wire       data_clock;

  assign write_back = merge_accumulate & ~clear;

  always @(*) begin
    port_enable = 1'b0;
    port_write = 1'b0;
    port_address = merge_address;
    if (read_slot_next) begin
      if (issue_readout) begin
        port_enable = 1'b1;
        port_address = issue_address;
      end else if (accept) begin
        port_enable = 1'b1;
        port_address = result_address;
      end
    end else if (write_back) begin
      port_enable = 1'b1;
      port_write = 1'b1;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_mem_en <= 1'b0;
      acc_mem_we <= 1'b0;
    end else begin
      acc_mem_en <= port_enable;
      acc_mem_we <= port_write;
    end
  end

  always @(posedge clk) begin
    acc_mem_addr <= port_address;
  end

  pna_clock_gate u_data_gate (
    .clk     (clk),
    .enable  (merge_accumulate),
    .scan_en (scan_en),
    .gclk    (data_clock)
  );

  always @(posedge data_clock) begin
    acc_mem_wdata <= total;
  end

  // --------------------------------------------------------------------------
  // Offset frame event
  // --------------------------------------------------------------------------
  // The event is timed from fill_done, since readouts move the last write by
  // a varying number of cycles. The delay is loaded so that the slice port
  // pulses 7,936 cycles after fill_done, behind this flop and the output
  // register. A last write after that point sends the event in the next
  // cycle instead.

  localparam [12:0] EVENT_DELAY = 13'd7933;

  reg  [12:0] event_wait;
  reg         frame_written;

  wire        event_open = (event_wait == 13'd0);
  wire        event_due = event_open & (frame_written | write_last);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_wait <= 13'd0;
      frame_written <= 1'b0;
    end else begin
      if (fill_done) begin
        event_wait <= EVENT_DELAY;
      end else if (!event_open) begin
        event_wait <= event_wait - 13'd1;
      end
      frame_written <= (frame_written | write_last) & ~event_open & ~clear;
    end
  end

  // --------------------------------------------------------------------------
  // Frame end, overflow and write-instead-of-add
  // --------------------------------------------------------------------------

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_last <= 1'b0;
      write_overflow <= 1'b0;
      evt_frame <= 1'b0;
      evt_overflow <= 1'b0;
      overwrite <= 1'b1;
    end else begin
      write_last <= write_back & merge_last;
      write_overflow <= write_back & overflow;
      evt_frame <= event_due & ~clear;
      if (clear) begin
        evt_overflow <= 1'b0;
      end else if (write_overflow) begin
        evt_overflow <= 1'b1;
      end
      if (clear) begin
        overwrite <= 1'b1;
      end else if (write_last) begin
        overwrite <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Readout reply
  // --------------------------------------------------------------------------

  wire reply_clock;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_valid <= 1'b0;
    end else begin
      acc_valid <= merge_readout;
    end
  end

  pna_clock_gate u_reply_gate (
    .clk     (clk),
    .enable  (merge_readout),
    .scan_en (scan_en),
    .gclk    (reply_clock)
  );

  always @(posedge reply_clock) begin
    acc_data <= forward ? acc_mem_wdata : read_data;
  end

  // --------------------------------------------------------------------------
  // Every accumulate written
  // --------------------------------------------------------------------------
  // An accepted result must own the next read slot, and its merge stage the
  // next write slot, unless a clear drops it.

  // Judged only out of reset, since a random start state holds no accepted result.
  always @(posedge clk) begin
    if (rst_n && accept) begin
      assert (port_enable && !port_write && port_address == result_address);
    end
    if (rst_n && write_back) begin
      assert (port_enable && port_write && port_address == merge_address);
    end
  end

endmodule
