// ----------------------------------------------------------------------------
// pna_slice_readout_probe.sv : last accumulator write under readout traffic
// ----------------------------------------------------------------------------
`timescale 1ns/1ps
module pna_slice_readout_probe;

  // Last write allowed before the event's own delay expires
  localparam int LIMIT_CYCLES = 7933;
  localparam int FRAMES       = 6;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        bin_frame = 1'b0;
  logic        bin_valid = 1'b0;
  logic [2:0]  bin_tone = 3'd0;
  logic [63:0] bin_data = 64'd0;
  logic        nxt_valid = 1'b0;
  logic [63:0] nxt_data = 64'd0;
  logic        ctl_run = 1'b0;
  logic        acc_req = 1'b0;
  logic [8:0]  acc_addr = 9'd0;
  wire         acc_valid;
  wire  [63:0] acc_data;
  wire         evt_frame;
  wire         evt_overflow;
  wire  [3:0]  scan_out;

  pna_slice dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .bin_frame    (bin_frame),
    .bin_valid    (bin_valid),
    .bin_tone     (bin_tone),
    .bin_data     (bin_data),
    .nxt_valid    (nxt_valid),
    .nxt_data     (nxt_data),
    .ctl_run      (ctl_run),
    .ctl_clear    (1'b0),
    .acc_req      (acc_req),
    .acc_addr     (acc_addr),
    .acc_valid    (acc_valid),
    .acc_data     (acc_data),
    .evt_frame    (evt_frame),
    .evt_overflow (evt_overflow),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (4'd0),
    .scan_out     (scan_out)
  );

  always #4.255 clk = ~clk;

  // Traffic
  // none: no readouts. after_reply: a request in the cycle after each reply.
  // with_reply: a request in the reply cycle itself. every_cycle breaks the
  // one-outstanding rule from 6,000 to 7,500 cycles after each fill, and is
  // the bad case.
  string traffic = "after_reply";

  initial begin
    void'($value$plusargs("traffic=%s", traffic));
    if (traffic != "none" && traffic != "after_reply" && traffic != "with_reply" && traffic != "every_cycle") begin
      $display("PROBE FAIL unknown traffic %s", traffic);
      $finish;
    end
  end

  // Beat schedule of slice 0 at the top
  int beat_slot [8] = '{7, 11, 19, 27, 39, 43, 51, 59};
  int beat_tone [8] = '{6, 2, 0, 4, 7, 3, 1, 5};

  longint cycle = 0;
  longint done_cycle = 0;
  longint worst_write = 0;
  int     frames = 0;
  longint frame_cycle = 0;
  int     next_beat = 0;

  initial begin
    repeat (20) @(posedge clk);
    #1;
    rst_n = 1'b1;
    ctl_run = 1'b1;
    forever begin
      @(posedge clk);
      #1;
      bin_frame = 1'b0;
      bin_valid = 1'b0;
      nxt_valid = 1'b0;
      if (frame_cycle % 128 == 0) begin
        bin_frame = 1'b1;
        next_beat = 0;
      end else if (next_beat < 8 && frame_cycle % 128 == beat_slot[next_beat]) begin
        if (beat_tone[next_beat] == 7) begin
          nxt_valid = 1'b1;
          nxt_data = {$urandom, $urandom};
        end else begin
          bin_valid = 1'b1;
          bin_tone = beat_tone[next_beat][2:0];
          bin_data = {$urandom, $urandom};
        end
        next_beat++;
      end
      frame_cycle++;
    end
  end

  // Readouts
  bit     started = 1'b0;
  bit     outstanding = 1'b0;
  int     hold_off = 0;
  longint request_cycle = 0;
  int     worst_reply = 0;

  always @(posedge clk) begin
    #1;
    acc_req = 1'b0;
    if (acc_valid) begin
      if (traffic != "every_cycle" && cycle - request_cycle > worst_reply)
        worst_reply = int'(cycle - request_cycle);
      outstanding = 1'b0;
      hold_off = (traffic == "with_reply") ? 0 : 1;
    end
    if (hold_off > 0) begin
      hold_off--;
    end else if (traffic == "every_cycle") begin
      if (started && cycle - done_cycle >= 6000 && cycle - done_cycle < 7500) begin
        acc_req = 1'b1;
        acc_addr = $urandom;
      end
    end else if (started && traffic != "none" && !outstanding) begin
      acc_req = 1'b1;
      acc_addr = $urandom;
      outstanding = 1'b1;
      request_cycle = cycle + 1;
    end
  end

  // Frame timing

  always @(posedge clk) begin
    cycle++;
    if (dut.u_fft.fill_done) begin
      done_cycle = cycle;
      started = 1'b1;
    end
    if (dut.u_accum.write_last) begin
      $display("PROBE frame %0d last write +%0d", frames, cycle - done_cycle);
      if (cycle - done_cycle > worst_write)
        worst_write = cycle - done_cycle;
    end
    if (evt_frame) begin
      $display("PROBE frame %0d event +%0d", frames, cycle - done_cycle);
      frames++;
      if (frames == FRAMES) begin
        if (traffic != "every_cycle")
          $display("PROBE traffic %s, worst reply %0d cycles", traffic, worst_reply);
        if (worst_write > LIMIT_CYCLES)
          $display("PROBE FAIL last write +%0d cycles after the fill, beyond %0d", worst_write, LIMIT_CYCLES);
        else
          $display("PROBE PASS last write at most +%0d cycles after the fill, limit %0d", worst_write, LIMIT_CYCLES);
        $finish;
      end
    end
  end

  // Watchdog
  initial begin
    #(8.51 * 80000);
    $display("PROBE FAIL only %0d events in 80,000 cycles", frames);
    $finish;
  end

endmodule
