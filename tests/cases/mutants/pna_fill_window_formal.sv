// ----------------------------------------------------------------------------
// pna_fill_window_formal.sv : survivor 6's start block, proved unread
// ----------------------------------------------------------------------------
// Survivor 6 changes the fill's start block from
//   strobe_run & ~fill_active & done_pending   (RTL)
// to
//   strobe_run &  fill_active & done_pending   (mutant)
// and the block is read only by strobe_open, which also needs a pending
// strobe, no second half, no close and no beat of the current frame. The
// first assertion states that wherever strobe_open reads it, the mutated
// block has the RTL's value, in every state that the RTL slice reaches from
// the bench's reset while its beat ports keep to slice 1's schedule
// (pna_slice_schedule, proved at the top by pna_schedule_formal). The two
// designs then take the same steps from the same power-up. The transform
// engine, the accumulator and the SRAM wrappers are left out, so fill_ready
// and the slice's other inner inputs are free, as are the control ports and
// the beat data. One proof step is one clock cycle; the port reset is low
// for the first 11 cycles and free afterwards. With BAD set the mutated
// block leaves out done_pending, which strobe_open does read, and the proof
// must fail.
module pna_fill_window_formal #(
  parameter BAD = 0
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        bin_frame,
  input  wire        bin_valid,
  input  wire [2:0]  bin_tone,
  input  wire [63:0] bin_data,
  input  wire        nxt_valid,
  input  wire [63:0] nxt_data,
  input  wire        ctl_run,
  input  wire        ctl_clear,
  input  wire        acc_req,
  input  wire [8:0]  acc_addr
);

  // Slice 1's schedule: the next-tone beat in the first cycle after the
  // strobe and the tone beats every eighth cycle from the 15th to the 63rd
  localparam [63:0] BINS = 64'h8080808080808000;
  localparam [63:0] NEXT = 64'h0000000000000002;

  reg [3:0] cycles = 4'd0;

  always @(posedge clk) begin
    if (cycles != 4'd15)
      cycles <= cycles + 4'd1;
  end

  always @* begin
    if (cycles < 4'd11)
      assume (!rst_n);
  end

  // Core reset path, as in pna_core
  wire core_rst_n;

  pna_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (1'b0),
    .rst_n_out (core_rst_n)
  );

  wire legal;

  pna_slice_schedule #(.BINS (BINS), .NEXT (NEXT)) u_schedule (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .bin_frame (bin_frame),
    .bin_valid (bin_valid),
    .nxt_valid (nxt_valid),
    .legal     (legal)
  );

  always @* begin
    assume (legal);
  end

  pna_slice u_slice (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .bin_frame    (bin_frame),
    .bin_valid    (bin_valid),
    .bin_tone     (bin_tone),
    .bin_data     (bin_data),
    .nxt_valid    (nxt_valid),
    .nxt_data     (nxt_data),
    .ctl_run      (ctl_run),
    .ctl_clear    (ctl_clear),
    .acc_req      (acc_req),
    .acc_addr     (acc_addr),
    .acc_valid    (),
    .acc_data     (),
    .evt_frame    (),
    .evt_overflow (),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (4'd0),
    .scan_out     ()
  );

  wire read_block    = u_slice.u_fill.strobe_pending & ~u_slice.u_fill.second_half &
                       ~u_slice.u_fill.send_close & ~u_slice.u_fill.beat_current;
  wire rtl_block     = u_slice.u_fill.start_blocked;
  wire mutated_block = BAD ? u_slice.u_fill.strobe_run & ~u_slice.u_fill.fill_active :
                             u_slice.u_fill.strobe_run & u_slice.u_fill.fill_active & u_slice.u_fill.done_pending;

  always @* begin
    assert (!read_block || rtl_block == mutated_block);
  end

  // --------------------------------------------------------------------------
  // Lemmas, proved with the assertion
  // --------------------------------------------------------------------------
  // With age the cycles since the strobe at the ports: a filled frame's
  // eighth beat is issued by the 66th cycle and its close in the 67th; the
  // close runs down the CORDIC and the unwrap one stage a cycle, so that
  // done_pending, set with the close of the 64th frame of a fill, is cleared
  // after the 79th cycle, long before the next strobe opens at the 130th or
  // later. Between frames the fill is idle; the frame counters of the issue
  // and the write side differ by the closes in flight.
  wire [7:0] age  = u_schedule.age;
  wire       seen = u_schedule.seen;

  wire tok_issue = u_slice.u_fill.issue_valid & u_slice.u_fill.issue_close;
  wire tok_c0  = u_slice.u_cordic.g_iteration[0].g_register.valid_q  & u_slice.u_cordic.g_iteration[0].g_register.tag_q[5];
  wire tok_c2  = u_slice.u_cordic.g_iteration[2].g_register.valid_q  & u_slice.u_cordic.g_iteration[2].g_register.tag_q[5];
  wire tok_c4  = u_slice.u_cordic.g_iteration[4].g_register.valid_q  & u_slice.u_cordic.g_iteration[4].g_register.tag_q[5];
  wire tok_c6  = u_slice.u_cordic.g_iteration[6].g_register.valid_q  & u_slice.u_cordic.g_iteration[6].g_register.tag_q[5];
  wire tok_c8  = u_slice.u_cordic.g_iteration[8].g_register.valid_q  & u_slice.u_cordic.g_iteration[8].g_register.tag_q[5];
  wire tok_c10 = u_slice.u_cordic.g_iteration[10].g_register.valid_q & u_slice.u_cordic.g_iteration[10].g_register.tag_q[5];
  wire tok_c11 = u_slice.u_cordic.g_iteration[11].g_register.valid_q & u_slice.u_cordic.g_iteration[11].g_register.tag_q[5];
  wire tok_step = u_slice.u_unwrap.step_valid & u_slice.u_unwrap.step_close;
  wire tok_out  = u_slice.u_unwrap.out_valid & u_slice.u_unwrap.out_close;
  wire [5:0] tokens = tok_issue + tok_c0 + tok_c2 + tok_c4 + tok_c6 + tok_c8 + tok_c10 + tok_c11 + tok_step + tok_out;

  wire clean = ~(u_slice.u_fill.frame_open & u_slice.u_fill.frame_filled) & ~u_slice.u_fill.second_half & ~u_slice.u_fill.u_bin_queue.not_empty &
               ~u_slice.u_fill.nxt_full & ~u_slice.u_fill.strobe_pending;

  always @* begin
    if (core_rst_n) begin
      assert (!seen || age != 8'd0);
      assert (seen || (clean && tokens == 6'd0 && !u_slice.u_fill.done_pending && !u_slice.u_fill.write_done &&
                       !u_slice.u_fill.done_seen));
      assert (!(seen && age >= 8'd68) || clean);
      assert (!u_slice.u_fill.strobe_pending || (seen && age == 8'd2));
      assert (!u_slice.u_fill.send_close || (seen && age == 8'd67));
      assert (!tok_issue || (seen && age == 8'd68));
      assert (!tok_c0  || (seen && age == 8'd69));
      assert (!tok_c2  || (seen && age == 8'd70));
      assert (!tok_c4  || (seen && age == 8'd71));
      assert (!tok_c6  || (seen && age == 8'd72));
      assert (!tok_c8  || (seen && age == 8'd73));
      assert (!tok_c10 || (seen && age == 8'd74));
      assert (!tok_c11 || (seen && age == 8'd75));
      assert (!tok_step || (seen && age == 8'd76));
      assert (!tok_out  || (seen && age == 8'd77));
      assert (!u_slice.u_fill.write_done || (seen && age == 8'd78));
      assert (!u_slice.u_fill.done_seen || (seen && age == 8'd79));
      assert (!u_slice.u_fill.done_pending || (seen && age >= 8'd68 && age <= 8'd79 && !u_slice.u_fill.fill_active));
      assert (u_slice.u_fill.frame_index == u_slice.u_fill.write_frame + tokens);
      assert (u_slice.u_fill.fill_active || u_slice.u_fill.frame_index == 6'd0);
      assert (u_slice.u_fill.frame == (u_slice.u_fill.input_frame ^ u_slice.u_fill.strobe_pending));
      assert (!u_slice.u_fill.done_pending || u_slice.u_fill.write_done || u_slice.u_fill.done_seen ||
              (tokens == 6'd1 && u_slice.u_fill.write_frame == 6'd63));
    end
  end


endmodule
