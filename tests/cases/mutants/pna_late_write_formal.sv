// ----------------------------------------------------------------------------
// pna_late_write_formal.sv : survivor 108's late-write condition, proved
// ----------------------------------------------------------------------------
// The RTL slice with the fill stand-in of pna_fill_spacing_stub.sv, behind
// the core's reset synchronizer. The CORDIC, the unwrap and the SRAM
// wrappers are boxes with free outputs, so frame store and accumulator read
// data are free. The environment is built, not assumed, so that the model
// has no constraints but the clock's: the port reset is low for the first
// 11 cycles and free afterwards, clears are free, fill_done comes once
// after each reset, and a readout request reaches the slice's port only
// while none is outstanding there or in the cycle of its reply (the
// interface's rule, which pna_readout_formal proves of the control unit).
//
// The first assertion is the late-write condition under which
// pna_accum_miter proves survivor 108 equal to the RTL: no write ends an
// offset frame (write_last) while the event timer has been open for a cycle
// or more. With MARGIN above 0 it also bars such a write in the last MARGIN
// cycles before the timer opens, which the bad case uses. The second
// assertion is the reply rule that pna_readout_formal takes of each slice: a
// reply only while a request is outstanding. The third states that from
// 7,937 cycles after fill_done, the least spacing of two real fill_done
// pulses, the engine and the accumulator are idle as after a reset, with
// the event timer open, so that the next offset frame starts as the first
// one did (run record 13). With REQUESTS set, requests reach the port at
// any time, and the second assertion must fail. One step is one clock
// cycle.
module pna_late_write_formal #(
  parameter [12:0] MARGIN   = 13'd0,
  parameter        REQUESTS = 0
) (
  input  wire        clk,
  input  wire        rst_pick,
  input  wire        bin_frame,
  input  wire        bin_valid,
  input  wire [63:0] bin_data,
  input  wire        ctl_clear,
  input  wire        acc_pick,
  input  wire [8:0]  acc_addr
);

  reg [3:0] cycles = 4'd0;

  always @(posedge clk) begin
    if (cycles != 4'd15)
      cycles <= cycles + 4'd1;
  end

  wire rst_n = rst_pick & (cycles >= 4'd11);
  wire core_rst_n;

  pna_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (1'b0),
    .rst_n_out (core_rst_n)
  );

  // One readout outstanding at the slice's port
  wire acc_valid;
  reg  outstanding;
  wire acc_req = acc_pick & (~outstanding | acc_valid | (REQUESTS != 0));

  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n)
      outstanding <= 1'b0;
    else if (acc_req)
      outstanding <= 1'b1;
    else if (acc_valid)
      outstanding <= 1'b0;
  end

  pna_slice u_slice (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .bin_frame    (bin_frame),
    .bin_valid    (bin_valid),
    .bin_tone     (3'd0),
    .bin_data     (bin_data),
    .nxt_valid    (1'b0),
    .nxt_data     (64'd0),
    .ctl_run      (1'b1),
    .ctl_clear    (ctl_clear),
    .acc_req      (acc_req),
    .acc_addr     (acc_addr),
    .acc_valid    (acc_valid),
    .acc_data     (),
    .evt_frame    (),
    .evt_overflow (),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (4'd0),
    .scan_out     ()
  );

  // The event timer open in the previous cycle too, as in pna_accum_miter
  wire        write_last = u_slice.u_accum.write_last;
  wire        event_open = u_slice.u_accum.event_open;
  wire [12:0] event_wait = u_slice.u_accum.event_wait;
  reg         open_before;

  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n)
      open_before <= 1'b1;
    else
      open_before <= event_open;
  end

  // The engine and the accumulator as after a reset: no frame in work
  wire clean_idle = u_slice.u_fft.phase == 2'd0 && u_slice.u_fft.store_full == 2'd0 &&
                    u_slice.u_fft.butterfly == 11'd0 && u_slice.u_fft.slot == 2'd0 &&
                    u_slice.u_fft.post_bin == 5'd0 && u_slice.u_fft.post_tone == 3'd0 &&
                    !u_slice.u_fft.post_second && !u_slice.u_fft.post_issued &&
                    u_slice.u_fft.post_wait == 2'd0 && u_slice.u_fft.reserved == 4'd0 &&
                    u_slice.u_fft.post_result == 6'd0 && u_slice.u_fft.multiply_post == 4'd0 &&
                    u_slice.u_fft.u_queue.count == 3'd0 && !u_slice.u_fft.pp_spectrum &&
                    u_slice.u_fft.pp_tone == 3'd0 && u_slice.u_fft.pp_bin == 5'd0 &&
                    !u_slice.u_accum.read_accumulate && !u_slice.u_accum.capture_accumulate &&
                    !u_slice.u_accum.merge_accumulate && !write_last &&
                    event_wait == 13'd0 && open_before;

  always @* begin
    if (core_rst_n) begin
      assert (!(write_last && ((event_open && open_before) || (!event_open && event_wait < MARGIN))));
      assert (!acc_valid || outstanding);
      assert (!(u_slice.u_fill.seen && u_slice.u_fill.since >= u_slice.u_fill.GAP) || clean_idle);
    end
  end

endmodule
