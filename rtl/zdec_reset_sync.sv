// Reset synchronizer whose assertion and release are both synchronous.
module zdec_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  output logic rst_sync_n
);

  // Assertion is sampled too, not applied asynchronously, so that no register
  // sees the reset earlier than its neighbours in the same clock cycle.
  zdec_sync2 #(.WIDTH(1)) u_sync (
    .clk      (clk),
    .async_in (rst_pin_n),
    .sync_out (rst_sync_n)
  );

endmodule
