// Spine west end

module corr_spine_west (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        smp_clk,
  input  wire        smp_rst_n,
  input  wire        test_mode,
  input  wire [11:0] smp_data,
  output wire        sb_valid,
  output wire [1:0]  sb_band,
  output wire [63:0] sb_data
);

  wire         smp_rst_n_sync;
  wire [191:0] hold_words;
  wire         word_toggle;

  // Sample reset synchronizer
  corr_reset_ctrl u_smp_reset (
    .clk       (smp_clk),
    .rst_n     (smp_rst_n),
    .test_mode (test_mode),
    .rst_n_out (smp_rst_n_sync)
  );

  // Capture and pack on smp_clk
  corr_smp_capture u_capture (
    .smp_clk     (smp_clk),
    .smp_rst     (!smp_rst_n_sync),
    .smp_data    (smp_data),
    .hold_words  (hold_words),
    .word_toggle (word_toggle)
  );

  // Cross into clk and broadcast
  corr_smp_crossing u_crossing (
    .clk         (clk),
    .rst         (!rst_n),
    .word_toggle (word_toggle),
    .smp_rst_n   (smp_rst_n_sync),
    .hold_words  (hold_words),
    .sb_valid    (sb_valid),
    .sb_band     (sb_band),
    .sb_data     (sb_data)
  );

endmodule
