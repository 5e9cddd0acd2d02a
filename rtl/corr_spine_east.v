// Spine east end

module corr_spine_east (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        test_mode,
  output wire        core_rst_n,
  // navigation link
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
  // dump chain, east end
  input  wire        chain_valid,
  input  wire        chain_last,
  input  wire [63:0] chain_data,
  // slot write bus, east end
  output wire [7:0]  sw_valid,
  output wire        sw_update,
  output wire        sw_last,
  output wire [6:0]  sw_slot,
  output wire [3:0]  sw_part,
  output wire [63:0] sw_data
);

  reg         rst;
  wire        active;
  wire        dropped;
  wire        head_valid;
  wire        head_last;
  wire [63:0] head_data;
  wire        head_pop;
  wire        abort;
  wire        abort_clear;
  wire        cfg_valid;
  wire        cfg_ready;
  wire [2:0]  cfg_cluster;
  wire [6:0]  cfg_slot;
  wire [3:0]  cfg_part;
  wire        cfg_last;
  wire [63:0] cfg_data;
  wire        upd_valid;
  wire        upd_ready;
  wire [2:0]  upd_cluster;
  wire [6:0]  upd_slot;
  wire [63:0] upd_part6;
  wire [63:0] upd_part7;

  // Core reset synchronizer
  corr_reset_ctrl u_core_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  // Register the reset once more for the east end's own fanout. This also
  // keeps nav_link_up apart from column 3's reset stage, which synthesis
  // would otherwise merge with it.
  always @(posedge clk) begin
    rst <= !core_rst_n;
  end

  // Link state
  corr_nav_link u_link (
    .clk         (clk),
    .rst         (rst),
    .nav_peer_up (nav_peer_up),
    .nav_link_up (nav_link_up),
    .active      (active),
    .dropped     (dropped)
  );

  // Receive path
  corr_nav_rx u_rx (
    .clk           (clk),
    .rst           (rst),
    .active        (active),
    .dropped       (dropped),
    .nav_rx_valid  (nav_rx_valid),
    .nav_rx_last   (nav_rx_last),
    .nav_rx_data   (nav_rx_data),
    .nav_rx_credit (nav_rx_credit),
    .head_valid    (head_valid),
    .head_last     (head_last),
    .head_data     (head_data),
    .pop           (head_pop),
    .abort         (abort),
    .abort_clear   (abort_clear)
  );

  corr_cfg_parser u_parser (
    .clk         (clk),
    .rst         (rst),
    .head_valid  (head_valid),
    .head_last   (head_last),
    .head_data   (head_data),
    .pop         (head_pop),
    .abort       (abort),
    .abort_clear (abort_clear),
    .out_valid   (cfg_valid),
    .out_cluster (cfg_cluster),
    .out_slot    (cfg_slot),
    .out_part    (cfg_part),
    .out_last    (cfg_last),
    .out_data    (cfg_data),
    .out_ready   (cfg_ready)
  );

  // Update engine
  corr_update_engine u_update_engine (
    .clk         (clk),
    .rst         (rst),
    .in_valid    (chain_valid),
    .in_last     (chain_last),
    .in_data     (chain_data),
    .upd_valid   (upd_valid),
    .upd_ready   (upd_ready),
    .upd_cluster (upd_cluster),
    .upd_slot    (upd_slot),
    .upd_part6   (upd_part6),
    .upd_part7   (upd_part7)
  );

  // One write order for the whole bank
  corr_write_arbiter u_arbiter (
    .clk         (clk),
    .rst         (rst),
    .upd_valid   (upd_valid),
    .upd_ready   (upd_ready),
    .upd_cluster (upd_cluster),
    .upd_slot    (upd_slot),
    .upd_part6   (upd_part6),
    .upd_part7   (upd_part7),
    .cfg_valid   (cfg_valid),
    .cfg_ready   (cfg_ready),
    .cfg_cluster (cfg_cluster),
    .cfg_slot    (cfg_slot),
    .cfg_part    (cfg_part),
    .cfg_last    (cfg_last),
    .cfg_data    (cfg_data),
    .sw_valid    (sw_valid),
    .sw_update   (sw_update),
    .sw_last     (sw_last),
    .sw_slot     (sw_slot),
    .sw_part     (sw_part),
    .sw_data     (sw_data)
  );

  // Transmit path
  corr_nav_tx u_tx (
    .clk           (clk),
    .rst           (rst),
    .active        (active),
    .dropped       (dropped),
    .in_valid      (chain_valid),
    .in_last       (chain_last),
    .in_data       (chain_data),
    .nav_tx_credit (nav_tx_credit),
    .nav_tx_valid  (nav_tx_valid),
    .nav_tx_last   (nav_tx_last),
    .nav_tx_data   (nav_tx_data)
  );

endmodule
