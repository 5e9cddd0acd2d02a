// Reset synchronizer with test bypass

module corr_reset_ctrl (
  input  wire clk,
  input  wire rst_n,
  input  wire test_mode,
  output wire rst_n_out
);

  wire rst_n_sync;

  corr_sync2 u_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_n_sync)
  );

  // Let the pin act directly in test mode
  assign rst_n_out = test_mode ? rst_n : rst_n_sync;

endmodule
