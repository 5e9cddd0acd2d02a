// Sample capture and packing

module corr_smp_capture (
  input  wire         smp_clk,
  input  wire         smp_rst,
  input  wire [11:0]  smp_data,
  output wire [191:0] hold_words,
  output reg          word_toggle
);

  reg  [11:0] capture;
  reg         capture_valid;
  reg  [3:0]  sample_count;
  wire        word_done;

  // Capture the pins every cycle, valid only out of reset
  always @(posedge smp_clk) begin
    capture <= smp_data;
  end

  always @(posedge smp_clk) begin
    capture_valid <= !smp_rst;
  end

  // Count samples of the current word
  always @(posedge smp_clk) begin
    if (smp_rst) begin
      sample_count <= 4'd0;
    end else if (capture_valid) begin
      sample_count <= sample_count + 4'd1;
    end
  end

  assign word_done = capture_valid && (sample_count == 4'd15);

  // Flip the toggle once per finished word set. Reset clears it one smp_clk
  // cycle after the synchronized reset that the core watches is asserted, so
  // the core sees the reset first and takes no word from the change.
  always @(posedge smp_clk) begin
    if (smp_rst) begin
      word_toggle <= 1'b0;
    end else if (word_done) begin
      word_toggle <= !word_toggle;
    end
  end

  // Pack each band
  corr_smp_packer u_packer0 (
    .smp_clk      (smp_clk),
    .sample_valid (capture_valid),
    .word_done    (word_done),
    .sample       (capture[3:0]),
    .hold_word    (hold_words[63:0])
  );

  corr_smp_packer u_packer1 (
    .smp_clk      (smp_clk),
    .sample_valid (capture_valid),
    .word_done    (word_done),
    .sample       (capture[7:4]),
    .hold_word    (hold_words[127:64])
  );

  corr_smp_packer u_packer2 (
    .smp_clk      (smp_clk),
    .sample_valid (capture_valid),
    .word_done    (word_done),
    .sample       (capture[11:8]),
    .hold_word    (hold_words[191:128])
  );

endmodule
