// ----------------------------------------------------------------------------
// pna_chan.v : two-channel polyphase channelizer
// ----------------------------------------------------------------------------
module pna_chan (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,

  input  wire        smp_valid,
  input  wire [63:0] smp_data,

  input  wire        coef_write,
  input  wire [5:0]  coef_address,
  input  wire [31:0] coef_data,
  input  wire        swap_request,

  output reg         coef_ready,
  output reg         swap_pending,
  output reg         active_set,
  output reg         frames_valid,
  output wire        frame_toggle,

  output wire        out_frame,
  output wire        out_valid,
  output wire [4:0]  out_bin,
  output wire [63:0] out_data,

  output wire        delay_a_wr_en,
  output wire [7:0]  delay_a_wr_addr,
  output wire [31:0] delay_a_wr_data,
  output wire        delay_a_rd_en,
  output wire [7:0]  delay_a_rd_addr,
  input  wire [31:0] delay_a_rd_data,

  output wire        delay_b_wr_en,
  output wire [7:0]  delay_b_wr_addr,
  output wire [31:0] delay_b_wr_data,
  output wire        delay_b_rd_en,
  output wire [7:0]  delay_b_rd_addr,
  input  wire [31:0] delay_b_rd_data,

  output reg         coef_mem_en,
  output reg         coef_mem_we,
  output reg  [7:0]  coef_mem_addr,
  output reg  [31:0] coef_mem_wdata,
  input  wire [31:0] coef_mem_rdata,

  output wire        xform_wr_en,
  output wire [7:0]  xform_wr_addr,
  output wire [31:0] xform_wr_data,
  output wire        xform_rd_en,
  output wire [7:0]  xform_rd_addr,
  input  wire [31:0] xform_rd_data
);

  // cycle parity
  reg odd_cycle;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      odd_cycle <= 1'b0;
    else
      odd_cycle <= ~odd_cycle;
  end

  // --------------------------------------------------------------------------
  // Delay store writes
  // --------------------------------------------------------------------------

  reg [7:0] sample_count;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      sample_count <= 8'd0;
    else if (smp_valid)
      sample_count <= sample_count + 8'd1;
  end

  assign delay_a_wr_en   = smp_valid;
  assign delay_a_wr_addr = sample_count;
  assign delay_a_wr_data = smp_data[31:0];
  assign delay_b_wr_en   = smp_valid;
  assign delay_b_wr_addr = sample_count;
  assign delay_b_wr_data = smp_data[63:32];

  // --------------------------------------------------------------------------
  // Frame start
  // --------------------------------------------------------------------------

  // A frame is due once its 32nd sample is written and starts in the next
  // even cycle, so that its first delay read follows that write.
  wire       last_sample = smp_valid & (sample_count[4:0] == 5'd31);
  reg        frame_due;
  reg  [2:0] due_number;
  reg  [1:0] frames_seen;
  wire       filter_busy;

  wire       frame_start  = ~odd_cycle & (frame_due | last_sample);
  wire [2:0] frame_number = frame_due ? due_number : sample_count[7:5];
  wire       frame_set    = swap_pending ? ~active_set : active_set;
  wire       frame_valid  = (frames_seen == 2'd3) & (coef_ready | swap_pending);
  wire       idle         = ~filter_busy & ~frame_due & ~last_sample;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_due    <= 1'b0;
      due_number   <= 3'd0;
      frames_seen  <= 2'd0;
      frames_valid <= 1'b0;
    end else begin
      if (last_sample && !frame_start) begin
        frame_due  <= 1'b1;
        due_number <= sample_count[7:5];
      end else if (frame_start) begin
        frame_due  <= 1'b0;
      end
      if (frame_start) begin
        frames_valid <= frame_valid;
        if (frames_seen != 2'd3)
          frames_seen <= frames_seen + 2'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Coefficient sets
  // --------------------------------------------------------------------------

  // A swap waits for the next frame start unless the filter is idle.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_ready   <= 1'b0;
      swap_pending <= 1'b0;
      active_set   <= 1'b0;
    end else begin
      if (frame_start && swap_pending) begin
        active_set   <= ~active_set;
        coef_ready   <= 1'b1;
        swap_pending <= 1'b0;
      end else if (swap_request && idle) begin
        active_set   <= ~active_set;
        coef_ready   <= 1'b1;
      end else if (swap_request) begin
        swap_pending <= 1'b1;
      end
    end
  end

  // Writes from control are held and done in a cycle free of filter reads.
  // The target set is taken when the write arrives.
  reg        write_pending;
  reg  [6:0] write_address;
  wire       coef_read;
  wire [6:0] coef_read_address;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      write_address <= 7'd0;
    end else begin
      if (coef_write) begin
        write_pending <= 1'b1;
        write_address <= {~active_set, coef_address};
      end else if (!coef_read) begin
        write_pending <= 1'b0;
      end
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_mem_en   <= 1'b0;
      coef_mem_we   <= 1'b0;
      coef_mem_addr <= 8'd0;
    end else begin
      coef_mem_en <= coef_read | write_pending;
      coef_mem_we <= ~coef_read & write_pending;
      if (coef_read)
        coef_mem_addr <= {1'b0, coef_read_address};
      else if (write_pending)
        coef_mem_addr <= {1'b0, write_address};
    end
  end

  // write data is taken straight into the port register, which holds it
  wire write_clock;

  pna_clock_gate u_write_gate (
    .clk     (clk),
    .enable  (coef_write),
    .scan_en (scan_en),
    .gclk    (write_clock)
  );

  always @(posedge write_clock) begin
    coef_mem_wdata <= coef_data;
  end

  // --------------------------------------------------------------------------
  // Filter bank, transform buffer and transform
  // --------------------------------------------------------------------------

  wire        branch_valid;
  wire [6:0]  branch_address;
  wire [31:0] branch_data;
  wire        transform_request;
  wire        transform_region;
  wire        transform_step;
  wire [5:0]  transform_position;
  wire [31:0] transform_sample;
  wire [19:0] result_re;
  wire [19:0] result_im;
  wire        delay_rd_en;
  wire [7:0]  delay_rd_addr;

  pna_chan_filter u_filter (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .odd_cycle         (odd_cycle),
    .frame_start       (frame_start),
    .frame_number      (frame_number),
    .frame_set         (frame_set),
    .frame_valid       (frame_valid),
    .busy              (filter_busy),
    .coef_read         (coef_read),
    .coef_read_address (coef_read_address),
    .coef_rdata        (coef_mem_rdata),
    .delay_rd_en       (delay_rd_en),
    .delay_rd_addr     (delay_rd_addr),
    .delay_a_rd_data   (delay_a_rd_data),
    .delay_b_rd_data   (delay_b_rd_data),
    .branch_valid      (branch_valid),
    .branch_address    (branch_address),
    .branch_data       (branch_data),
    .transform_request (transform_request),
    .transform_region  (transform_region)
  );

  assign delay_a_rd_en   = delay_rd_en;
  assign delay_a_rd_addr = delay_rd_addr;
  assign delay_b_rd_en   = delay_rd_en;
  assign delay_b_rd_addr = delay_rd_addr;

  pna_chan_xbuf u_xbuf (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .odd_cycle          (odd_cycle),
    .branch_valid       (branch_valid),
    .branch_address     (branch_address),
    .branch_data        (branch_data),
    .transform_request  (transform_request),
    .transform_region   (transform_region),
    .transform_step     (transform_step),
    .transform_position (transform_position),
    .transform_sample   (transform_sample),
    .result_re          (result_re),
    .result_im          (result_im),
    .out_frame          (out_frame),
    .out_valid          (out_valid),
    .out_bin            (out_bin),
    .out_data           (out_data),
    .frame_toggle       (frame_toggle),
    .xform_wr_en        (xform_wr_en),
    .xform_wr_addr      (xform_wr_addr),
    .xform_wr_data      (xform_wr_data),
    .xform_rd_en        (xform_rd_en),
    .xform_rd_addr      (xform_rd_addr),
    .xform_rd_data      (xform_rd_data)
  );

  pna_chan_fft32 u_fft (
    .clk       (clk),
    .scan_en   (scan_en),
    .step      (transform_step),
    .odd_cycle (odd_cycle),
    .position  (transform_position),
    .sample    (transform_sample),
    .result_re (result_re),
    .result_im (result_im)
  );

  // --------------------------------------------------------------------------
  // Delay store check
  // --------------------------------------------------------------------------

  // No delay read may reach a word written since its frame started.
  reg  [7:0] frame_write_base;
  wire [7:0] written = sample_count - frame_write_base + {7'd0, smp_valid};
  wire [7:0] read_offset = delay_rd_addr - frame_write_base;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      frame_write_base <= 8'd0;
    else if (frame_start)
      frame_write_base <= sample_count + {7'd0, smp_valid};
  end

  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(delay_rd_en && read_offset < written));
    end
  end

endmodule
