// ----------------------------------------------------------------------------
// pna_sample_input.v : sample stream pin register and two stages
// ----------------------------------------------------------------------------
module pna_sample_input (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        smp_valid,
  input  wire [63:0] smp_data,
  output wire        out_valid,
  output wire [63:0] out_data
);

  // --------------------------------------------------------------------------
  // Pin register
  // --------------------------------------------------------------------------

  reg        pin_valid;
  reg [63:0] pin_data;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= smp_valid;
    end
  end

  always @(posedge clk) begin
    pin_data <= smp_data;
  end

  // --------------------------------------------------------------------------
  // Channel stages
  // --------------------------------------------------------------------------

  // Both stages load only with a sample, one cycle in four at most
  wire       middle_clk;
  wire       spine_clk;
  reg        middle_valid;
  reg [63:0] middle_data;
  reg        spine_valid;
  reg [63:0] spine_data;

  pna_clock_gate u_middle_gate (
    .clk     (clk),
    .enable  (pin_valid),
    .scan_en (scan_en),
    .gclk    (middle_clk)
  );

  pna_clock_gate u_spine_gate (
    .clk     (clk),
    .enable  (middle_valid),
    .scan_en (scan_en),
    .gclk    (spine_clk)
  );

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      middle_valid <= 1'b0;
      spine_valid  <= 1'b0;
    end else begin
      middle_valid <= pin_valid;
      spine_valid  <= middle_valid;
    end
  end

  always @(posedge middle_clk) begin
    middle_data <= pin_data;
  end

  always @(posedge spine_clk) begin
    spine_data <= middle_data;
  end

  assign out_valid = spine_valid;
  assign out_data  = spine_data;

endmodule
