// Reset synchronizer

module mre_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  output logic sync_rst_n
);

  // Both edges pass two plain flops. An asynchronous clear here would reach
  // the synchronous-reset logic with no setup or hold, so the clock must run
  // while the reset is asserted.
  mre_sync u_sync (
    .clk      (clk),
    .async_in (async_rst_n),
    .sync_out (sync_rst_n)
  );

endmodule
