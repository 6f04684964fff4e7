// ----------------------------------------------------------------------------
// pna_reset_sync.v : reset synchronizer, asynchronous assert
// ----------------------------------------------------------------------------
module pna_reset_sync (
  input  wire clk,
  input  wire rst_n,
  input  wire test_mode,
  output wire rst_n_out
);

  wire released;

  pna_sync #(
    .RESET_VALUE (1'b0)
  ) u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (released)
  );

  // test mode takes the reset straight from the port
  assign rst_n_out = test_mode ? rst_n : released;

endmodule
