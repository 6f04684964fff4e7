// ----------------------------------------------------------------------------
// pna_accum_miter.sv : the accumulator against survivor 108, on a condition
// ----------------------------------------------------------------------------
// Copy o is the RTL's accumulator and copy m the mutated one, behind the
// core's reset synchronizer as in the slice, with the same free inputs and
// the same free read data of the accumulator SRAM. The port reset is low for
// the first 11 cycles and free afterwards; one proof step is a clock cycle.
// The miter assumes the late-write condition on the RTL copy: no write ends
// an offset frame (write_last) while the RTL's event timer has been open for
// a cycle or more, that is, more than 7,933 cycles after the last fill_done
// or since the reset with no fill_done. The proof shows that under that
// condition the mutant cannot be told from the RTL at the accumulator's
// ports; pna_late_write_formal proves that the slice keeps the condition
// as the top drives it. With CONDITION at 0 the assumption is left out, and
// a write soon after the reset, where the RTL's timer is open and the
// mutant's is not, must part the copies.
module pna_accum_miter #(
  parameter CONDITION = 1
) (
  input  wire        clk,
  input  wire        rst_n,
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
  input  wire        acc_req,
  input  wire [8:0]  acc_addr,
  input  wire [63:0] acc_mem_rdata
);
  reg [3:0] cycles = 4'd0;
  reg       first  = 1'b1;
  always @(posedge clk) begin
    first <= 1'b0;
    if (cycles != 4'd15) cycles <= cycles + 4'd1;
  end
  always @* if (cycles < 4'd11) assume (!rst_n);

  wire core_rst_n;
  pna_reset_sync u_sync (.clk (clk), .rst_n (rst_n), .test_mode (1'b0), .rst_n_out (core_rst_n));

  wire        o_pp_ready, m_pp_ready, o_acc_valid, m_acc_valid, o_evt_frame, m_evt_frame;
  wire        o_evt_overflow, m_evt_overflow, o_en, m_en, o_we, m_we;
  wire [63:0] o_acc_data, m_acc_data, o_wdata, m_wdata;
  wire [8:0]  o_addr, m_addr;

  pna_slice_accum o (
    .clk (clk), .rst_n (core_rst_n), .scan_en (1'b0), .clear (clear), .fill_done (fill_done),
    .pp_valid (pp_valid), .pp_spectrum (pp_spectrum), .pp_tone (pp_tone), .pp_bin (pp_bin),
    .pp_re (pp_re), .pp_im (pp_im), .pp_last (pp_last), .pp_clip (pp_clip), .pp_ready (o_pp_ready),
    .acc_req (acc_req), .acc_addr (acc_addr), .acc_valid (o_acc_valid), .acc_data (o_acc_data),
    .evt_frame (o_evt_frame), .evt_overflow (o_evt_overflow),
    .acc_mem_en (o_en), .acc_mem_we (o_we), .acc_mem_addr (o_addr), .acc_mem_wdata (o_wdata),
    .acc_mem_rdata (acc_mem_rdata));
  mut_pna_slice_accum m (
    .clk (clk), .rst_n (core_rst_n), .scan_en (1'b0), .clear (clear), .fill_done (fill_done),
    .pp_valid (pp_valid), .pp_spectrum (pp_spectrum), .pp_tone (pp_tone), .pp_bin (pp_bin),
    .pp_re (pp_re), .pp_im (pp_im), .pp_last (pp_last), .pp_clip (pp_clip), .pp_ready (m_pp_ready),
    .acc_req (acc_req), .acc_addr (acc_addr), .acc_valid (m_acc_valid), .acc_data (m_acc_data),
    .evt_frame (m_evt_frame), .evt_overflow (m_evt_overflow),
    .acc_mem_en (m_en), .acc_mem_we (m_we), .acc_mem_addr (m_addr), .acc_mem_wdata (m_wdata),
    .acc_mem_rdata (acc_mem_rdata));

  // The condition: no write ends an offset frame while the RTL's event
  // timer has been open for a cycle or more
  reg open_before;
  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) open_before <= 1'b1;
    else             open_before <= o.event_open;
  end
  always @* begin
    if (CONDITION)
      assume (!(o.write_last && o.event_open && open_before));
  end

  always @* begin
    assert (o_pp_ready == m_pp_ready);
    assert (o_acc_valid == m_acc_valid);
    assert (o_acc_data == m_acc_data);
    assert (o_evt_frame == m_evt_frame);
    assert (o_evt_overflow == m_evt_overflow);
    assert (o_en == m_en && o_we == m_we && o_addr == m_addr && o_wdata == m_wdata);
  end

`include "pna_mutant_relation.svh"
endmodule
