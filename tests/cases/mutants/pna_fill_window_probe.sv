// ----------------------------------------------------------------------------
// pna_fill_window_probe.sv : frame strobes held by the fill start block
// ----------------------------------------------------------------------------
`timescale 1ns/1ps
module pna_fill_window_probe (
  input wire clk,
  input wire rst_n,
  input wire strobe_run,
  input wire strobe_pending,
  input wire fill_active,
  input wire done_pending,
  input wire second_half,
  input wire send_close,
  input wire beat_current
);

  // Cycles in which only start_blocked keeps a pending strobe from opening
  // its frame. Survivor 6 opens the frame in exactly these cycles.
  wire held = strobe_run & ~fill_active & done_pending & strobe_pending &
              ~second_half & ~send_close & ~beat_current;

  longint held_cycles = 0;
  longint windows = 0;
  logic   held_before = 1'b0;

  always @(posedge clk) begin
    if (rst_n && held) begin
      held_cycles++;
      if (!held_before)
        windows++;
    end
    held_before <= rst_n && held;
  end

  final
    $display("PROBE %m held %0d cycles in %0d windows", held_cycles, windows);

endmodule

bind pna_slice_fill pna_fill_window_probe u_window_probe (
  .clk            (clk),
  .rst_n          (rst_n),
  .strobe_run     (strobe_run),
  .strobe_pending (strobe_pending),
  .fill_active    (fill_active),
  .done_pending   (done_pending),
  .second_half    (second_half),
  .send_close     (send_close),
  .beat_current   (beat_current)
);
