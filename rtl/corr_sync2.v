// Two-stage synchronizer

module corr_sync2 (
  input  wire clk,
  input  wire d,
  output wire q
);

  reg stage1;
  reg stage2;

  // Sample the foreign signal twice. No reset, so the chain keeps tracking
  // its input through every reset.
  always @(posedge clk) begin
    stage1 <= d;
    stage2 <= stage1;
  end

  assign q = stage2;

endmodule
