// Sample crossing into the core clock

module corr_smp_crossing (
  input  wire         clk,
  input  wire         rst,
  input  wire         word_toggle,
  input  wire         smp_rst_n,
  input  wire [191:0] hold_words,
  output reg          sb_valid,
  output reg  [1:0]   sb_band,
  output reg  [63:0]  sb_data
);

  wire toggle_sync;
  wire smp_rst_n_sync;
  reg  toggle_last;
  reg  smp_rst_n_last;
  wire word_ready;
  wire smp_reset_seen;
  reg  sending;
  reg  [1:0] band;
  reg  marker_pending;

  // Synchronize the toggle and the sample reset level
  corr_sync2 u_toggle_sync (
    .clk (clk),
    .d   (word_toggle),
    .q   (toggle_sync)
  );

  corr_sync2 u_reset_sync (
    .clk (clk),
    .d   (smp_rst_n),
    .q   (smp_rst_n_sync)
  );

  // Follow both through the core reset too, so no false edge appears when
  // it ends
  always @(posedge clk) begin
    toggle_last <= toggle_sync;
    smp_rst_n_last <= smp_rst_n_sync;
  end

  assign word_ready = (toggle_sync != toggle_last) && smp_rst_n_sync;
  assign smp_reset_seen = !smp_rst_n_last && smp_rst_n_sync;

  // Step through the three bands of a word set
  always @(posedge clk) begin
    if (rst) begin
      sending <= 1'b0;
      band <= 2'd0;
    end else if (word_ready) begin
      sending <= 1'b1;
      band <= 2'd0;
    end else if (sending) begin
      sending <= (band != 2'd2);
      band <= band + 2'd1;
    end
  end

  // Send the restart marker when the synchronized sample reset ends, and hold
  // it until no word set is being sent
  always @(posedge clk) begin
    if (rst) begin
      marker_pending <= 1'b0;
    end else if (smp_reset_seen) begin
      marker_pending <= 1'b1;
    end else if (!sending) begin
      marker_pending <= 1'b0;
    end
  end

  // Drive the broadcast register
  always @(posedge clk) begin
    if (rst) begin
      sb_valid <= 1'b0;
    end else begin
      sb_valid <= sending || marker_pending;
    end
  end

  // Take the held words as qualified data. They stay stable for 16 smp_clk
  // cycles after the toggle, far longer than the three cycles used here.
  always @(posedge clk) begin
    if (sending) begin
      sb_band <= band;
      case (band)
        2'd0: sb_data <= hold_words[63:0];
        2'd1: sb_data <= hold_words[127:64];
        default: sb_data <= hold_words[191:128];
      endcase
    end else if (marker_pending) begin
      sb_band <= 2'd3;
      sb_data <= 64'd0;
    end
  end

endmodule
