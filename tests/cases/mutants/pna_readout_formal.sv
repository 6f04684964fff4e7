// ----------------------------------------------------------------------------
// pna_readout_formal.sv : one readout outstanding at each slice, proved
// ----------------------------------------------------------------------------
// The control unit with free inputs, and each slice as the readout rule
// that pna_late_write_formal proves of it: a reply only while a request is
// outstanding. Asserts that the control unit sends a slice a request only
// when none is outstanding there, or in the cycle of its reply. One proof
// step is one clock cycle; the reset is low for the first 11 cycles and
// free afterwards. With BAD set, a slice may reply at any time, and the
// proof must fail.
module pna_readout_formal #(
  parameter BAD = 0
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         apb_running,
  input  wire         request,
  input  wire [15:2]  request_address,
  input  wire [31:0]  request_write_data,
  input  wire         request_write,
  input  wire         coef_ready,
  input  wire         swap_pending,
  input  wire         active_set,
  input  wire         frames_valid,
  input  wire         frame_toggle,
  input  wire [3:0]   reply_pick,
  input  wire [255:0] acc_data,
  input  wire [3:0]   evt_frame,
  input  wire [3:0]   evt_overflow
);
  reg [3:0] cycles = 4'd0;
  always @(posedge clk) if (cycles != 4'd15) cycles <= cycles + 4'd1;
  always @* if (cycles < 4'd11) assume (!rst_n);

  wire core_rst_n;
  pna_reset_sync u_core_reset_sync (.clk (clk), .rst_n (rst_n), .test_mode (1'b0), .rst_n_out (core_rst_n));

  wire [3:0] acc_req;
  reg  [3:0] outstanding;
  wire [3:0] acc_valid = reply_pick & (BAD ? 4'hf : outstanding);

  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) outstanding <= 4'd0;
    else             outstanding <= acc_req | (outstanding & ~acc_valid);
  end

  pna_ctrl_core u_ctrl (
    .clk (clk), .rst_n (core_rst_n), .scan_en (1'b0), .apb_running (apb_running),
    .request (request), .request_address (request_address), .request_write_data (request_write_data),
    .request_write (request_write), .acknowledge (), .read_data (), .read_error (),
    .coef_ready (coef_ready), .swap_pending (swap_pending), .active_set (active_set),
    .frames_valid (frames_valid), .frame_toggle (frame_toggle), .coef_write (), .coef_address (),
    .coef_data (), .swap_request (), .ctl_run (), .ctl_clear (), .acc_req (acc_req),
    .acc_addr (), .acc_valid (acc_valid), .acc_data (acc_data), .evt_frame (evt_frame),
    .evt_overflow (evt_overflow), .irq (), .status ());

  always @* assert ((acc_req & outstanding & ~acc_valid) == 4'd0);
endmodule
