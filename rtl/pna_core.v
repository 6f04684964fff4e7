// ----------------------------------------------------------------------------
// pna_core.v : phase noise analyzer core, top level
// ----------------------------------------------------------------------------
module pna_core (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        smp_valid,
  input  wire [63:0] smp_data,
  input  wire        pclk,
  input  wire        presetn,
  input  wire        apb_psel,
  input  wire        apb_penable,
  input  wire        apb_pwrite,
  // Byte address bits 1:0 are ignored
  // verilator lint_off UNUSEDSIGNAL
  input  wire [15:0] apb_paddr,
  // verilator lint_on UNUSEDSIGNAL
  input  wire [31:0] apb_pwdata,
  output wire [31:0] apb_prdata,
  output wire        apb_pready,
  output wire        apb_pslverr,
  output wire        irq,
  output wire [8:0]  status,
  input  wire        test_mode,
  input  wire        scan_en,
  // Bit 16 is used only once the layout stitches the APB chain
  // verilator lint_off UNUSEDSIGNAL
  input  wire [16:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output wire [16:0] scan_out
);

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  // Each synchronized reset is also data to the other domain's synchronizer
  // verilator lint_off SYNCASYNCNET
  wire core_rst_n;
  wire apb_rst_n;
  // verilator lint_on SYNCASYNCNET
  wire core_running;
  wire apb_running;

  pna_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  pna_reset_sync u_apb_reset_sync (
    .clk       (pclk),
    .rst_n     (presetn),
    .test_mode (test_mode),
    .rst_n_out (apb_rst_n)
  );

  // Each domain sees the other's reset through a plain synchronizer and uses
  // it only as a synchronous clear of its end of the handshake. These have no
  // reset of their own, so they hold the truth when their domain leaves reset.
  pna_sync #(
    .RESET_VALUE (1'b0)
  ) u_core_reset_to_apb (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (core_rst_n),
    .q     (core_running)
  );

  pna_sync #(
    .RESET_VALUE (1'b0)
  ) u_apb_reset_to_core (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (apb_rst_n),
    .q     (apb_running)
  );

  // --------------------------------------------------------------------------
  // Sample stream
  // --------------------------------------------------------------------------

  wire        chan_smp_valid;
  wire [63:0] chan_smp_data;

  pna_sample_input u_sample_input (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .smp_valid (smp_valid),
    .smp_data  (smp_data),
    .out_valid (chan_smp_valid),
    .out_data  (chan_smp_data)
  );

  // --------------------------------------------------------------------------
  // Channelizer and its memories
  // --------------------------------------------------------------------------

  wire        delay_a_wr_en;
  wire [7:0]  delay_a_wr_addr;
  wire [31:0] delay_a_wr_data;
  wire        delay_a_rd_en;
  wire [7:0]  delay_a_rd_addr;
  wire [31:0] delay_a_rd_data;
  wire        delay_b_wr_en;
  wire [7:0]  delay_b_wr_addr;
  wire [31:0] delay_b_wr_data;
  wire        delay_b_rd_en;
  wire [7:0]  delay_b_rd_addr;
  wire [31:0] delay_b_rd_data;
  wire        coef_mem_en;
  wire        coef_mem_we;
  wire [7:0]  coef_mem_addr;
  wire [31:0] coef_mem_wdata;
  wire [31:0] coef_mem_rdata;
  wire        xform_wr_en;
  wire [7:0]  xform_wr_addr;
  wire [31:0] xform_wr_data;
  wire        xform_rd_en;
  wire [7:0]  xform_rd_addr;
  wire [31:0] xform_rd_data;

  wire        coef_write;
  wire [5:0]  coef_address;
  wire [31:0] coef_data;
  wire        swap_request;
  wire        coef_ready;
  wire        swap_pending;
  wire        active_set;
  wire        frames_valid;
  wire        frame_toggle;
  wire        out_frame;
  wire        out_valid;
  wire [4:0]  out_bin;
  wire [63:0] out_data;

  pna_sram_dp_256x32 u_delay_a (
    .clk     (clk),
    .wr_en   (delay_a_wr_en),
    .wr_addr (delay_a_wr_addr),
    .wr_data (delay_a_wr_data),
    .rd_en   (delay_a_rd_en),
    .rd_addr (delay_a_rd_addr),
    .rd_data (delay_a_rd_data)
  );

  pna_sram_dp_256x32 u_delay_b (
    .clk     (clk),
    .wr_en   (delay_b_wr_en),
    .wr_addr (delay_b_wr_addr),
    .wr_data (delay_b_wr_data),
    .rd_en   (delay_b_rd_en),
    .rd_addr (delay_b_rd_addr),
    .rd_data (delay_b_rd_data)
  );

  pna_sram_sp_256x32 u_coef (
    .clk   (clk),
    .en    (coef_mem_en),
    .we    (coef_mem_we),
    .addr  (coef_mem_addr),
    .wdata (coef_mem_wdata),
    .rdata (coef_mem_rdata)
  );

  pna_sram_dp_256x32 u_xform (
    .clk     (clk),
    .wr_en   (xform_wr_en),
    .wr_addr (xform_wr_addr),
    .wr_data (xform_wr_data),
    .rd_en   (xform_rd_en),
    .rd_addr (xform_rd_addr),
    .rd_data (xform_rd_data)
  );

  pna_chan u_chan (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .smp_valid       (chan_smp_valid),
    .smp_data        (chan_smp_data),
    .coef_write      (coef_write),
    .coef_address    (coef_address),
    .coef_data       (coef_data),
    .swap_request    (swap_request),
    .coef_ready      (coef_ready),
    .swap_pending    (swap_pending),
    .active_set      (active_set),
    .frames_valid    (frames_valid),
    .frame_toggle    (frame_toggle),
    .out_frame       (out_frame),
    .out_valid       (out_valid),
    .out_bin         (out_bin),
    .out_data        (out_data),
    .delay_a_wr_en   (delay_a_wr_en),
    .delay_a_wr_addr (delay_a_wr_addr),
    .delay_a_wr_data (delay_a_wr_data),
    .delay_a_rd_en   (delay_a_rd_en),
    .delay_a_rd_addr (delay_a_rd_addr),
    .delay_a_rd_data (delay_a_rd_data),
    .delay_b_wr_en   (delay_b_wr_en),
    .delay_b_wr_addr (delay_b_wr_addr),
    .delay_b_wr_data (delay_b_wr_data),
    .delay_b_rd_en   (delay_b_rd_en),
    .delay_b_rd_addr (delay_b_rd_addr),
    .delay_b_rd_data (delay_b_rd_data),
    .coef_mem_en     (coef_mem_en),
    .coef_mem_we     (coef_mem_we),
    .coef_mem_addr   (coef_mem_addr),
    .coef_mem_wdata  (coef_mem_wdata),
    .coef_mem_rdata  (coef_mem_rdata),
    .xform_wr_en     (xform_wr_en),
    .xform_wr_addr   (xform_wr_addr),
    .xform_wr_data   (xform_wr_data),
    .xform_rd_en     (xform_rd_en),
    .xform_rd_addr   (xform_rd_addr),
    .xform_rd_data   (xform_rd_data)
  );

  // --------------------------------------------------------------------------
  // Distribution
  // --------------------------------------------------------------------------

  wire [3:0]   bin_frame;
  wire [3:0]   bin_valid;
  wire [11:0]  bin_tone;
  wire [255:0] bin_data;
  wire [2:0]   nxt_valid;
  wire [191:0] nxt_data;

  pna_dist u_dist (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .out_frame (out_frame),
    .out_valid (out_valid),
    .out_bin   (out_bin),
    .out_data  (out_data),
    .bin_frame (bin_frame),
    .bin_valid (bin_valid),
    .bin_tone  (bin_tone),
    .bin_data  (bin_data),
    .nxt_valid (nxt_valid),
    .nxt_data  (nxt_data)
  );

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------

  wire         request;
  wire [15:2]  request_address;
  wire [31:0]  request_write_data;
  wire         request_write;
  wire         acknowledge;
  wire [31:0]  read_data;
  wire         read_error;

  wire         ctl_run;
  wire         ctl_clear;
  wire [3:0]   acc_req;
  wire [8:0]   acc_addr;
  wire [3:0]   acc_valid;
  wire [255:0] acc_data;
  wire [3:0]   evt_frame;
  wire [3:0]   evt_overflow;

  pna_ctrl_apb u_ctrl_apb (
    .pclk               (pclk),
    .rst_n              (apb_rst_n),
    .scan_en            (scan_en),
    .core_running       (core_running),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr[15:2]),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .request            (request),
    .request_address    (request_address),
    .request_write_data (request_write_data),
    .request_write      (request_write),
    .acknowledge        (acknowledge),
    .read_data          (read_data),
    .read_error         (read_error)
  );

  pna_ctrl_core u_ctrl_core (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .apb_running        (apb_running),
    .request            (request),
    .request_address    (request_address),
    .request_write_data (request_write_data),
    .request_write      (request_write),
    .acknowledge        (acknowledge),
    .read_data          (read_data),
    .read_error         (read_error),
    .coef_ready         (coef_ready),
    .swap_pending       (swap_pending),
    .active_set         (active_set),
    .frames_valid       (frames_valid),
    .frame_toggle       (frame_toggle),
    .coef_write         (coef_write),
    .coef_address       (coef_address),
    .coef_data          (coef_data),
    .swap_request       (swap_request),
    .ctl_run            (ctl_run),
    .ctl_clear          (ctl_clear),
    .acc_req            (acc_req),
    .acc_addr           (acc_addr),
    .acc_valid          (acc_valid),
    .acc_data           (acc_data),
    .evt_frame          (evt_frame),
    .evt_overflow       (evt_overflow),
    .irq                (irq),
    .status             (status)
  );

  // --------------------------------------------------------------------------
  // Slices
  // --------------------------------------------------------------------------

  // Scan data reaches a slice only while shifting. The layout places a top
  // segment in front of each slice chain, and this gate keeps that segment's
  // functional data off the slice's scan inputs.
  wire [15:0] slice_scan_in;

  assign slice_scan_in = scan_in[15:0] & {16{scan_en}};

  pna_slice u_slice0 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .bin_frame    (bin_frame[0]),
    .bin_valid    (bin_valid[0]),
    .bin_tone     (bin_tone[2:0]),
    .bin_data     (bin_data[63:0]),
    .nxt_valid    (nxt_valid[0]),
    .nxt_data     (nxt_data[63:0]),
    .ctl_run      (ctl_run),
    .ctl_clear    (ctl_clear),
    .acc_req      (acc_req[0]),
    .acc_addr     (acc_addr),
    .acc_valid    (acc_valid[0]),
    .acc_data     (acc_data[63:0]),
    .evt_frame    (evt_frame[0]),
    .evt_overflow (evt_overflow[0]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (slice_scan_in[3:0]),
    .scan_out     (scan_out[3:0])
  );

  pna_slice u_slice1 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .bin_frame    (bin_frame[1]),
    .bin_valid    (bin_valid[1]),
    .bin_tone     (bin_tone[5:3]),
    .bin_data     (bin_data[127:64]),
    .nxt_valid    (nxt_valid[1]),
    .nxt_data     (nxt_data[127:64]),
    .ctl_run      (ctl_run),
    .ctl_clear    (ctl_clear),
    .acc_req      (acc_req[1]),
    .acc_addr     (acc_addr),
    .acc_valid    (acc_valid[1]),
    .acc_data     (acc_data[127:64]),
    .evt_frame    (evt_frame[1]),
    .evt_overflow (evt_overflow[1]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (slice_scan_in[7:4]),
    .scan_out     (scan_out[7:4])
  );

  pna_slice u_slice2 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .bin_frame    (bin_frame[2]),
    .bin_valid    (bin_valid[2]),
    .bin_tone     (bin_tone[8:6]),
    .bin_data     (bin_data[191:128]),
    .nxt_valid    (nxt_valid[2]),
    .nxt_data     (nxt_data[191:128]),
    .ctl_run      (ctl_run),
    .ctl_clear    (ctl_clear),
    .acc_req      (acc_req[2]),
    .acc_addr     (acc_addr),
    .acc_valid    (acc_valid[2]),
    .acc_data     (acc_data[191:128]),
    .evt_frame    (evt_frame[2]),
    .evt_overflow (evt_overflow[2]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (slice_scan_in[11:8]),
    .scan_out     (scan_out[11:8])
  );

  // slice 3 has no next group
  pna_slice u_slice3 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .bin_frame    (bin_frame[3]),
    .bin_valid    (bin_valid[3]),
    .bin_tone     (bin_tone[11:9]),
    .bin_data     (bin_data[255:192]),
    .nxt_valid    (1'b0),
    .nxt_data     (64'd0),
    .ctl_run      (ctl_run),
    .ctl_clear    (ctl_clear),
    .acc_req      (acc_req[3]),
    .acc_addr     (acc_addr),
    .acc_valid    (acc_valid[3]),
    .acc_data     (acc_data[255:192]),
    .evt_frame    (evt_frame[3]),
    .evt_overflow (evt_overflow[3]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (slice_scan_in[15:12]),
    .scan_out     (scan_out[15:12])
  );

  // The layout flow stitches the APB-domain chain onto bit 16
  assign scan_out[16] = 1'b0;

endmodule
