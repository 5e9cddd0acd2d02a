// Scan ports of spadefish_corr, both clocks on one shift clock

module scan_dut (
  input  wire        clk,
  input  wire        scan_en,
  input  wire        test_mode,
  input  wire [37:0] scan_in,
  output wire [37:0] scan_out
);

  spadefish_corr u_bank (
    .clk           (clk),
    .rst_n         (1'b1),
    .smp_clk       (clk),
    .smp_rst_n     (1'b1),
    .smp_data      (12'd0),
    .nav_rx_valid  (1'b0),
    .nav_rx_last   (1'b0),
    .nav_rx_data   (64'd0),
    .nav_rx_credit (),
    .nav_tx_valid  (),
    .nav_tx_last   (),
    .nav_tx_data   (),
    .nav_tx_credit (1'b0),
    .nav_link_up   (),
    .nav_peer_up   (1'b0),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

endmodule
