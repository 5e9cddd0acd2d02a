// Sample packer of one band

module corr_smp_packer (
  input  wire        smp_clk,
  input  wire        sample_valid,
  input  wire        word_done,
  input  wire [3:0]  sample,
  output reg  [63:0] hold_word
);

  reg [59:0] samples;

  // Shift in from the top, so sample 0 ends on bits 3:0
  always @(posedge smp_clk) begin
    if (sample_valid) begin
      samples <= {sample, samples[59:4]};
    end
  end

  // Hold the finished word until the next one
  always @(posedge smp_clk) begin
    if (word_done) begin
      hold_word <= {sample, samples};
    end
  end

endmodule
