// ----------------------------------------------------------------------------
// pna_ctrl_apb.v : APB slave, pclk end of the handshake
// ----------------------------------------------------------------------------
module pna_ctrl_apb (
  input  wire        pclk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        core_running,

  input  wire        apb_psel,
  input  wire        apb_penable,
  input  wire        apb_pwrite,
  input  wire [15:2] apb_paddr,
  input  wire [31:0] apb_pwdata,
  output reg  [31:0] apb_prdata,
  output reg         apb_pready,
  output reg         apb_pslverr,

  output reg         request,
  output reg  [15:2] request_address,
  output reg  [31:0] request_write_data,
  output reg         request_write,
  input  wire        acknowledge,
  input  wire [31:0] read_data,
  input  wire        read_error
);

  // --------------------------------------------------------------------------
  // Acknowledge synchronizer
  // --------------------------------------------------------------------------

  wire acknowledge_seen;

  pna_sync #(
    .RESET_VALUE (1'b0)
  ) u_acknowledge_sync (
    .clk   (pclk),
    .rst_n (rst_n),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  // --------------------------------------------------------------------------
  // Transfer control
  // --------------------------------------------------------------------------

  // A transfer is taken from its setup phase, or from its access phase when
  // the setup phase fell inside the APB reset.
  wire selected;
  wire reject;
  wire launch;
  wire finish;
  wire abort;

  assign selected = apb_psel && !(apb_penable && apb_pready) && !request;
  assign reject   = selected && !core_running;
  assign launch   = selected && core_running && !acknowledge_seen;
  assign finish   = request && acknowledge_seen;
  assign abort    = request && !acknowledge_seen && !core_running;

  // --------------------------------------------------------------------------
  // Held request
  // --------------------------------------------------------------------------

  // No reset here. The core end may still be reading these registers when
  // presetn is asserted, and a transfer that reached it must complete.
  wire request_clk;

  pna_clock_gate u_request_gate (
    .clk     (pclk),
    .enable  (launch),
    .scan_en (scan_en),
    .gclk    (request_clk)
  );

  always @(posedge request_clk) begin
    request_address    <= apb_paddr;
    request_write_data <= apb_pwdata;
    request_write      <= apb_pwrite;
  end

  // --------------------------------------------------------------------------
  // Request and response
  // --------------------------------------------------------------------------

  // A write that meets a core reset ends in error even when its acknowledge
  // arrives in the same cycle, because the reset clears what it wrote.
  always @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      request     <= 1'b0;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= 32'd0;
    end else begin
      request     <= launch || (request && !finish && !abort);
      apb_pready  <= reject || finish || abort;
      apb_pslverr <= reject || abort || (finish && (read_error || (request_write && !core_running)));
      apb_prdata  <= (finish && !request_write) ? read_data : 32'd0;
    end
  end

endmodule
