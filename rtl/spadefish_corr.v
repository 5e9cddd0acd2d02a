// Spadefish-CORR correlator bank

module spadefish_corr (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        smp_clk,
  input  wire        smp_rst_n,
  input  wire [11:0] smp_data,
  input  wire        nav_rx_valid,
  input  wire        nav_rx_last,
  input  wire [63:0] nav_rx_data,
  output wire        nav_rx_credit,
  output wire        nav_tx_valid,
  output wire        nav_tx_last,
  output wire [63:0] nav_tx_data,
  input  wire        nav_tx_credit,
  output wire        nav_link_up,
  input  wire        nav_peer_up,
  input  wire        scan_en,
  input  wire        test_mode,
  input  wire [37:0] scan_in,
  output wire [37:0] scan_out
);

  // Core reset, one stage per column on its way west
  wire         core_rst_n;
  wire [3:0]   column_rst_n;

  // Sample broadcast, output of the west end and of each column
  wire         west_sb_valid;
  wire [1:0]   west_sb_band;
  wire [63:0]  west_sb_data;
  wire [3:0]   sb_valid;
  wire [7:0]   sb_band;
  wire [255:0] sb_data;

  // Slot write bus, output of the east end and of each column
  wire [7:0]   east_sw_valid;
  wire         east_sw_update;
  wire         east_sw_last;
  wire [6:0]   east_sw_slot;
  wire [3:0]   east_sw_part;
  wire [63:0]  east_sw_data;
  wire [31:0]  sw_valid;
  wire [3:0]   sw_update;
  wire [3:0]   sw_last;
  wire [27:0]  sw_slot;
  wire [15:0]  sw_part;
  wire [255:0] sw_data;

  // Dump chain, output of each column and the credit back to its west
  wire [3:0]   chain_valid;
  wire [3:0]   chain_last;
  wire [255:0] chain_data;
  wire [3:1]   chain_credit;

  // Cluster dump ports
  wire [7:0]   dmp_valid;
  wire [7:0]   dmp_last;
  wire [511:0] dmp_data;
  wire [7:0]   dmp_credit;

  // West end: sample capture and crossing
  corr_spine_west u_west (
    .clk       (clk),
    .rst_n     (column_rst_n[0]),
    .smp_clk   (smp_clk),
    .smp_rst_n (smp_rst_n),
    .test_mode (test_mode),
    .smp_data  (smp_data),
    .sb_valid  (west_sb_valid),
    .sb_band   (west_sb_band),
    .sb_data   (west_sb_data)
  );

  // Column 0, clusters 0 and 1
  corr_spine_column #(
    .COLUMN (0)
  ) u_column0 (
    .clk               (clk),
    .rst_n_east        (column_rst_n[1]),
    .rst_n_west        (column_rst_n[0]),
    .sb_valid_west     (west_sb_valid),
    .sb_band_west      (west_sb_band),
    .sb_data_west      (west_sb_data),
    .sb_valid_east     (sb_valid[0]),
    .sb_band_east      (sb_band[1:0]),
    .sb_data_east      (sb_data[63:0]),
    .sw_valid_east     (sw_valid[15:8]),
    .sw_update_east    (sw_update[1]),
    .sw_last_east      (sw_last[1]),
    .sw_slot_east      (sw_slot[13:7]),
    .sw_part_east      (sw_part[7:4]),
    .sw_data_east      (sw_data[127:64]),
    .sw_valid_west     (sw_valid[7:0]),
    .sw_update_west    (sw_update[0]),
    .sw_last_west      (sw_last[0]),
    .sw_slot_west      (sw_slot[6:0]),
    .sw_part_west      (sw_part[3:0]),
    .sw_data_west      (sw_data[63:0]),
    .chain_valid_west  (1'b0),
    .chain_last_west   (1'b0),
    .chain_data_west   (64'd0),
    .chain_credit_west (),
    .chain_valid_east  (chain_valid[0]),
    .chain_last_east   (chain_last[0]),
    .chain_data_east   (chain_data[63:0]),
    .chain_credit_east (chain_credit[1]),
    .upper_dmp_valid   (dmp_valid[0]),
    .upper_dmp_last    (dmp_last[0]),
    .upper_dmp_data    (dmp_data[63:0]),
    .upper_dmp_credit  (dmp_credit[0]),
    .lower_dmp_valid   (dmp_valid[1]),
    .lower_dmp_last    (dmp_last[1]),
    .lower_dmp_data    (dmp_data[127:64]),
    .lower_dmp_credit  (dmp_credit[1])
  );

  // Column 1, clusters 2 and 3
  corr_spine_column #(
    .COLUMN (1)
  ) u_column1 (
    .clk               (clk),
    .rst_n_east        (column_rst_n[2]),
    .rst_n_west        (column_rst_n[1]),
    .sb_valid_west     (sb_valid[0]),
    .sb_band_west      (sb_band[1:0]),
    .sb_data_west      (sb_data[63:0]),
    .sb_valid_east     (sb_valid[1]),
    .sb_band_east      (sb_band[3:2]),
    .sb_data_east      (sb_data[127:64]),
    .sw_valid_east     (sw_valid[23:16]),
    .sw_update_east    (sw_update[2]),
    .sw_last_east      (sw_last[2]),
    .sw_slot_east      (sw_slot[20:14]),
    .sw_part_east      (sw_part[11:8]),
    .sw_data_east      (sw_data[191:128]),
    .sw_valid_west     (sw_valid[15:8]),
    .sw_update_west    (sw_update[1]),
    .sw_last_west      (sw_last[1]),
    .sw_slot_west      (sw_slot[13:7]),
    .sw_part_west      (sw_part[7:4]),
    .sw_data_west      (sw_data[127:64]),
    .chain_valid_west  (chain_valid[0]),
    .chain_last_west   (chain_last[0]),
    .chain_data_west   (chain_data[63:0]),
    .chain_credit_west (chain_credit[1]),
    .chain_valid_east  (chain_valid[1]),
    .chain_last_east   (chain_last[1]),
    .chain_data_east   (chain_data[127:64]),
    .chain_credit_east (chain_credit[2]),
    .upper_dmp_valid   (dmp_valid[2]),
    .upper_dmp_last    (dmp_last[2]),
    .upper_dmp_data    (dmp_data[191:128]),
    .upper_dmp_credit  (dmp_credit[2]),
    .lower_dmp_valid   (dmp_valid[3]),
    .lower_dmp_last    (dmp_last[3]),
    .lower_dmp_data    (dmp_data[255:192]),
    .lower_dmp_credit  (dmp_credit[3])
  );

  // Column 2, clusters 4 and 5
  corr_spine_column #(
    .COLUMN (2)
  ) u_column2 (
    .clk               (clk),
    .rst_n_east        (column_rst_n[3]),
    .rst_n_west        (column_rst_n[2]),
    .sb_valid_west     (sb_valid[1]),
    .sb_band_west      (sb_band[3:2]),
    .sb_data_west      (sb_data[127:64]),
    .sb_valid_east     (sb_valid[2]),
    .sb_band_east      (sb_band[5:4]),
    .sb_data_east      (sb_data[191:128]),
    .sw_valid_east     (sw_valid[31:24]),
    .sw_update_east    (sw_update[3]),
    .sw_last_east      (sw_last[3]),
    .sw_slot_east      (sw_slot[27:21]),
    .sw_part_east      (sw_part[15:12]),
    .sw_data_east      (sw_data[255:192]),
    .sw_valid_west     (sw_valid[23:16]),
    .sw_update_west    (sw_update[2]),
    .sw_last_west      (sw_last[2]),
    .sw_slot_west      (sw_slot[20:14]),
    .sw_part_west      (sw_part[11:8]),
    .sw_data_west      (sw_data[191:128]),
    .chain_valid_west  (chain_valid[1]),
    .chain_last_west   (chain_last[1]),
    .chain_data_west   (chain_data[127:64]),
    .chain_credit_west (chain_credit[2]),
    .chain_valid_east  (chain_valid[2]),
    .chain_last_east   (chain_last[2]),
    .chain_data_east   (chain_data[191:128]),
    .chain_credit_east (chain_credit[3]),
    .upper_dmp_valid   (dmp_valid[4]),
    .upper_dmp_last    (dmp_last[4]),
    .upper_dmp_data    (dmp_data[319:256]),
    .upper_dmp_credit  (dmp_credit[4]),
    .lower_dmp_valid   (dmp_valid[5]),
    .lower_dmp_last    (dmp_last[5]),
    .lower_dmp_data    (dmp_data[383:320]),
    .lower_dmp_credit  (dmp_credit[5])
  );

  // Column 3, clusters 6 and 7
  corr_spine_column #(
    .COLUMN (3)
  ) u_column3 (
    .clk               (clk),
    .rst_n_east        (core_rst_n),
    .rst_n_west        (column_rst_n[3]),
    .sb_valid_west     (sb_valid[2]),
    .sb_band_west      (sb_band[5:4]),
    .sb_data_west      (sb_data[191:128]),
    .sb_valid_east     (sb_valid[3]),
    .sb_band_east      (sb_band[7:6]),
    .sb_data_east      (sb_data[255:192]),
    .sw_valid_east     (east_sw_valid),
    .sw_update_east    (east_sw_update),
    .sw_last_east      (east_sw_last),
    .sw_slot_east      (east_sw_slot),
    .sw_part_east      (east_sw_part),
    .sw_data_east      (east_sw_data),
    .sw_valid_west     (sw_valid[31:24]),
    .sw_update_west    (sw_update[3]),
    .sw_last_west      (sw_last[3]),
    .sw_slot_west      (sw_slot[27:21]),
    .sw_part_west      (sw_part[15:12]),
    .sw_data_west      (sw_data[255:192]),
    .chain_valid_west  (chain_valid[2]),
    .chain_last_west   (chain_last[2]),
    .chain_data_west   (chain_data[191:128]),
    .chain_credit_west (chain_credit[3]),
    .chain_valid_east  (chain_valid[3]),
    .chain_last_east   (chain_last[3]),
    .chain_data_east   (chain_data[255:192]),
    .chain_credit_east (1'b0),
    .upper_dmp_valid   (dmp_valid[6]),
    .upper_dmp_last    (dmp_last[6]),
    .upper_dmp_data    (dmp_data[447:384]),
    .upper_dmp_credit  (dmp_credit[6]),
    .lower_dmp_valid   (dmp_valid[7]),
    .lower_dmp_last    (dmp_last[7]),
    .lower_dmp_data    (dmp_data[511:448]),
    .lower_dmp_credit  (dmp_credit[7])
  );

  // East end: link, parser, arbiter and update engine
  corr_spine_east u_east (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .core_rst_n    (core_rst_n),
    .nav_rx_valid  (nav_rx_valid),
    .nav_rx_last   (nav_rx_last),
    .nav_rx_data   (nav_rx_data),
    .nav_rx_credit (nav_rx_credit),
    .nav_tx_valid  (nav_tx_valid),
    .nav_tx_last   (nav_tx_last),
    .nav_tx_data   (nav_tx_data),
    .nav_tx_credit (nav_tx_credit),
    .nav_link_up   (nav_link_up),
    .nav_peer_up   (nav_peer_up),
    .chain_valid   (chain_valid[3]),
    .chain_last    (chain_last[3]),
    .chain_data    (chain_data[255:192]),
    .sw_valid      (east_sw_valid),
    .sw_update     (east_sw_update),
    .sw_last       (east_sw_last),
    .sw_slot       (east_sw_slot),
    .sw_part       (east_sw_part),
    .sw_data       (east_sw_data)
  );

  // Cluster 0, upper row of column 0
  corr_cluster u_cluster0 (
    .clk        (clk),
    .rst_n      (column_rst_n[0]),
    .sb_valid   (sb_valid[0]),
    .sb_band    (sb_band[1:0]),
    .sb_data    (sb_data[63:0]),
    .sw_valid   (sw_valid[0]),
    .sw_update  (sw_update[0]),
    .sw_last    (sw_last[0]),
    .sw_slot    (sw_slot[6:0]),
    .sw_part    (sw_part[3:0]),
    .sw_data    (sw_data[63:0]),
    .dmp_valid  (dmp_valid[0]),
    .dmp_last   (dmp_last[0]),
    .dmp_data   (dmp_data[63:0]),
    .dmp_credit (dmp_credit[0]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[3:0]),
    .scan_out   (scan_out[3:0])
  );

  // Cluster 1, lower row of column 0
  corr_cluster u_cluster1 (
    .clk        (clk),
    .rst_n      (column_rst_n[0]),
    .sb_valid   (sb_valid[0]),
    .sb_band    (sb_band[1:0]),
    .sb_data    (sb_data[63:0]),
    .sw_valid   (sw_valid[1]),
    .sw_update  (sw_update[0]),
    .sw_last    (sw_last[0]),
    .sw_slot    (sw_slot[6:0]),
    .sw_part    (sw_part[3:0]),
    .sw_data    (sw_data[63:0]),
    .dmp_valid  (dmp_valid[1]),
    .dmp_last   (dmp_last[1]),
    .dmp_data   (dmp_data[127:64]),
    .dmp_credit (dmp_credit[1]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[7:4]),
    .scan_out   (scan_out[7:4])
  );

  // Cluster 2, upper row of column 1
  corr_cluster u_cluster2 (
    .clk        (clk),
    .rst_n      (column_rst_n[1]),
    .sb_valid   (sb_valid[1]),
    .sb_band    (sb_band[3:2]),
    .sb_data    (sb_data[127:64]),
    .sw_valid   (sw_valid[10]),
    .sw_update  (sw_update[1]),
    .sw_last    (sw_last[1]),
    .sw_slot    (sw_slot[13:7]),
    .sw_part    (sw_part[7:4]),
    .sw_data    (sw_data[127:64]),
    .dmp_valid  (dmp_valid[2]),
    .dmp_last   (dmp_last[2]),
    .dmp_data   (dmp_data[191:128]),
    .dmp_credit (dmp_credit[2]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[11:8]),
    .scan_out   (scan_out[11:8])
  );

  // Cluster 3, lower row of column 1
  corr_cluster u_cluster3 (
    .clk        (clk),
    .rst_n      (column_rst_n[1]),
    .sb_valid   (sb_valid[1]),
    .sb_band    (sb_band[3:2]),
    .sb_data    (sb_data[127:64]),
    .sw_valid   (sw_valid[11]),
    .sw_update  (sw_update[1]),
    .sw_last    (sw_last[1]),
    .sw_slot    (sw_slot[13:7]),
    .sw_part    (sw_part[7:4]),
    .sw_data    (sw_data[127:64]),
    .dmp_valid  (dmp_valid[3]),
    .dmp_last   (dmp_last[3]),
    .dmp_data   (dmp_data[255:192]),
    .dmp_credit (dmp_credit[3]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[15:12]),
    .scan_out   (scan_out[15:12])
  );

  // Cluster 4, upper row of column 2
  corr_cluster u_cluster4 (
    .clk        (clk),
    .rst_n      (column_rst_n[2]),
    .sb_valid   (sb_valid[2]),
    .sb_band    (sb_band[5:4]),
    .sb_data    (sb_data[191:128]),
    .sw_valid   (sw_valid[20]),
    .sw_update  (sw_update[2]),
    .sw_last    (sw_last[2]),
    .sw_slot    (sw_slot[20:14]),
    .sw_part    (sw_part[11:8]),
    .sw_data    (sw_data[191:128]),
    .dmp_valid  (dmp_valid[4]),
    .dmp_last   (dmp_last[4]),
    .dmp_data   (dmp_data[319:256]),
    .dmp_credit (dmp_credit[4]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[19:16]),
    .scan_out   (scan_out[19:16])
  );

  // Cluster 5, lower row of column 2
  corr_cluster u_cluster5 (
    .clk        (clk),
    .rst_n      (column_rst_n[2]),
    .sb_valid   (sb_valid[2]),
    .sb_band    (sb_band[5:4]),
    .sb_data    (sb_data[191:128]),
    .sw_valid   (sw_valid[21]),
    .sw_update  (sw_update[2]),
    .sw_last    (sw_last[2]),
    .sw_slot    (sw_slot[20:14]),
    .sw_part    (sw_part[11:8]),
    .sw_data    (sw_data[191:128]),
    .dmp_valid  (dmp_valid[5]),
    .dmp_last   (dmp_last[5]),
    .dmp_data   (dmp_data[383:320]),
    .dmp_credit (dmp_credit[5]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[23:20]),
    .scan_out   (scan_out[23:20])
  );

  // Cluster 6, upper row of column 3
  corr_cluster u_cluster6 (
    .clk        (clk),
    .rst_n      (column_rst_n[3]),
    .sb_valid   (sb_valid[3]),
    .sb_band    (sb_band[7:6]),
    .sb_data    (sb_data[255:192]),
    .sw_valid   (sw_valid[30]),
    .sw_update  (sw_update[3]),
    .sw_last    (sw_last[3]),
    .sw_slot    (sw_slot[27:21]),
    .sw_part    (sw_part[15:12]),
    .sw_data    (sw_data[255:192]),
    .dmp_valid  (dmp_valid[6]),
    .dmp_last   (dmp_last[6]),
    .dmp_data   (dmp_data[447:384]),
    .dmp_credit (dmp_credit[6]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[27:24]),
    .scan_out   (scan_out[27:24])
  );

  // Cluster 7, lower row of column 3
  corr_cluster u_cluster7 (
    .clk        (clk),
    .rst_n      (column_rst_n[3]),
    .sb_valid   (sb_valid[3]),
    .sb_band    (sb_band[7:6]),
    .sb_data    (sb_data[255:192]),
    .sw_valid   (sw_valid[31]),
    .sw_update  (sw_update[3]),
    .sw_last    (sw_last[3]),
    .sw_slot    (sw_slot[27:21]),
    .sw_part    (sw_part[15:12]),
    .sw_data    (sw_data[255:192]),
    .dmp_valid  (dmp_valid[7]),
    .dmp_last   (dmp_last[7]),
    .dmp_data   (dmp_data[511:448]),
    .dmp_credit (dmp_credit[7]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[31:28]),
    .scan_out   (scan_out[31:28])
  );

  // Tie off the spine's own chains. Scan insertion stitches them.
  assign scan_out[37:32] = 6'b000000;

endmodule
