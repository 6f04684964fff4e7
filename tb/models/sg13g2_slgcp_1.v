// ----------------------------------------------------------------------------
// sg13g2_slgcp_1.v : behavioural model of the latching clock gate
// ----------------------------------------------------------------------------
module sg13g2_slgcp_1 (
  input  wire CLK,
  input  wire GATE,
  input  wire SCE,
  output wire GCLK
);

  reg enable_latched;

  // transparent while the clock is low
  always @(CLK or GATE or SCE)
    if (!CLK)
      enable_latched = GATE | SCE;

  assign GCLK = CLK & enable_latched;

endmodule
