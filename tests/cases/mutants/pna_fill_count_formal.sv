// ----------------------------------------------------------------------------
// pna_fill_count_formal.sv : 63 strobes between two fill_done pulses, proved
// ----------------------------------------------------------------------------
// The RTL slice behind the core's reset synchronizer, with the transform
// engine, the accumulator and the SRAM wrappers as boxes, so fill_ready is
// free, and with every port free: beats, strobes, run and clear at any time.
// The port reset is low for the first 11 cycles and free afterwards. The
// first assertion states that when fill_done comes, at least COUNT strobes
// have reached the slice's bin_frame port since the previous fill_done (that
// cycle's included). A fill takes 64 frames, each opened by its own strobe,
// and none opens before the previous fill_done has been seen; only the
// first frame's strobe may have come before it. The lemmas below make the
// count inductive. One proof step is one clock cycle. The bad case sets
// COUNT to 64, which a fill whose first strobe waits behind the previous
// fill's last close must break.
module pna_fill_count_formal #(
  parameter [6:0] COUNT = 7'd63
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
  reg [3:0] cycles = 4'd0;
  always @(posedge clk) if (cycles != 4'd15) cycles <= cycles + 4'd1;
  always @* if (cycles < 4'd11) assume (!rst_n);

  wire core_rst_n;
  pna_reset_sync u_core_reset_sync (.clk (clk), .rst_n (rst_n), .test_mode (1'b0), .rst_n_out (core_rst_n));

  pna_slice u_slice (
    .clk (clk), .rst_n (core_rst_n), .bin_frame (bin_frame), .bin_valid (bin_valid), .bin_tone (bin_tone),
    .bin_data (bin_data), .nxt_valid (nxt_valid), .nxt_data (nxt_data), .ctl_run (ctl_run),
    .ctl_clear (ctl_clear), .acc_req (acc_req), .acc_addr (acc_addr), .acc_valid (),
    .acc_data (), .evt_frame (), .evt_overflow (), .scan_en (1'b0), .test_mode (1'b0),
    .scan_in (4'd0), .scan_out ());

  // Strobes at the slice's port since the last fill_done, that cycle's
  // included, saturating at 127
  wire       fill_done = u_slice.u_fill.fill_done;
  reg        done_seen;
  reg  [6:0] strobes;
  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      done_seen <= 1'b0;
      strobes <= 7'd0;
    end else if (fill_done) begin
      done_seen <= 1'b1;
      strobes <= {6'd0, bin_frame};
    end else if (bin_frame && strobes != 7'd127) begin
      strobes <= strobes + 7'd1;
    end
  end
  always @* if (core_rst_n) assert (!(fill_done && done_seen && strobes < COUNT));

  // --------------------------------------------------------------------------
  // Lemmas
  // --------------------------------------------------------------------------
  // Closes in flight from the issue register to the unwrap output, whose
  // sum is the frames closed but not yet written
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

  wire       fill_active  = u_slice.u_fill.fill_active;
  wire [5:0] frame_index  = u_slice.u_fill.frame_index;
  wire [5:0] write_frame  = u_slice.u_fill.write_frame;
  wire       done_pending = u_slice.u_fill.done_pending;
  wire       write_done   = u_slice.u_fill.write_done;
  wire       frame_active = u_slice.u_fill.frame_open & u_slice.u_fill.frame_filled;
  // Strobes at the port that the fill has not yet taken: the pending one
  // and the one in the slice's input register
  wire [7:0] waiting = u_slice.u_fill.strobe_pending + u_slice.bin_frame_q;
  // Frames of the running fill opened so far
  wire [7:0] opened = frame_index + frame_active;
  // The fill's last close is on its way to fill_done
  wire       closing = !fill_active && (tokens != 6'd0 || write_done);
  wire [7:0] counted = strobes;

  // The frame counters differ by the closes in flight; only a running fill
  // has frames open or counted; after the 64th close, the fill is idle
  // until its last close has been written, and done_pending holds the next
  // fill back; each frame opened after the first took a strobe that came
  // after the previous open, as does a strobe still waiting.
  always @* begin
    if (core_rst_n) begin
      assert (frame_index == write_frame + tokens[5:0]);
      assert (fill_active || frame_index == 6'd0);
      assert (!frame_active || fill_active);
      assert (fill_active || tokens == 6'd0 || ({1'b0, write_frame} + {1'b0, tokens} == 7'd64 && done_pending));
      assert (!write_done || (!fill_active && tokens == 6'd0 && write_frame == 6'd0 && done_pending));
      assert (!done_pending || !fill_active);
      assert (!done_seen || counted >= u_slice.bin_frame_q);
      assert (!done_seen || !fill_active || counted + 8'd1 >= opened + waiting);
      assert (!done_seen || !closing || counted >= 8'd63 + waiting);
    end
  end
endmodule
