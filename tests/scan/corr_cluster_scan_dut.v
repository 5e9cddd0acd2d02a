// Scan ports of corr_cluster

module scan_dut (
  input  wire       clk,
  input  wire       scan_en,
  input  wire       test_mode,
  input  wire [3:0] scan_in,
  output wire [3:0] scan_out
);

  corr_cluster u_cluster (
    .clk        (clk),
    .rst_n      (1'b1),
    .sb_valid   (1'b0),
    .sb_band    (2'd0),
    .sb_data    (64'd0),
    .sw_valid   (1'b0),
    .sw_update  (1'b0),
    .sw_last    (1'b0),
    .sw_slot    (7'd0),
    .sw_part    (4'd0),
    .sw_data    (64'd0),
    .dmp_valid  (),
    .dmp_last   (),
    .dmp_data   (),
    .dmp_credit (1'b0),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

endmodule
