// ----------------------------------------------------------------------------
// pna_mutant_miter.sv : the slice as the top drives it, RTL against a mutant
// ----------------------------------------------------------------------------
// Copy o is the RTL and copy m the mutated RTL, each with its own reset
// synchronizer and top registers. Every step of the proof is half a clock
// period, so the port reset can fall at any time and the synchronizer
// releases it at a clock edge, as in the top. The port reset is held low for
// the first 11 cycles, as in the testbench, and is free afterwards.
module pna_mutant_miter (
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

  (* gclk *) wire step_clock;

  reg       clk   = 1'b0;
  reg       first = 1'b1;
  reg [4:0] steps = 5'd0;

  always @(posedge step_clock) begin
    clk <= ~clk;
    first <= 1'b0;
    if (steps != 5'd31)
      steps <= steps + 5'd1;
  end

  always @* begin
    if (steps < 5'd22)
      assume (!rst_n);
  end

  wire        o_acc_valid, m_acc_valid;
  wire [63:0] o_acc_data,  m_acc_data;
  wire        o_evt_frame, m_evt_frame;
  wire        o_evt_overflow, m_evt_overflow;

  pna_slice_in_core o (
    .clk (clk), .rst_n (rst_n),
    .bin_frame (bin_frame), .bin_valid (bin_valid), .bin_tone (bin_tone), .bin_data (bin_data),
    .nxt_valid (nxt_valid), .nxt_data (nxt_data), .ctl_run (ctl_run), .ctl_clear (ctl_clear),
    .acc_req (acc_req), .acc_addr (acc_addr),
    .acc_valid (o_acc_valid), .acc_data (o_acc_data), .evt_frame (o_evt_frame), .evt_overflow (o_evt_overflow)
  );

  mut_pna_slice_in_core m (
    .clk (clk), .rst_n (rst_n),
    .bin_frame (bin_frame), .bin_valid (bin_valid), .bin_tone (bin_tone), .bin_data (bin_data),
    .nxt_valid (nxt_valid), .nxt_data (nxt_data), .ctl_run (ctl_run), .ctl_clear (ctl_clear),
    .acc_req (acc_req), .acc_addr (acc_addr),
    .acc_valid (m_acc_valid), .acc_data (m_acc_data), .evt_frame (m_evt_frame), .evt_overflow (m_evt_overflow)
  );

  always @* begin
    assert (o_acc_valid == m_acc_valid);
    assert (o_acc_data == m_acc_data);
    assert (o_evt_frame == m_evt_frame);
    assert (o_evt_overflow == m_evt_overflow);
  end

`include "pna_mutant_relation.svh"

endmodule
