// Code replica chip of one sample
module corr_lane_replica (
  input  wire [8:0] base,
  input  wire [8:0] delta,
  input  wire [3:0] window,
  input  wire       boc,
  output wire       chip
);

  // Place the replica in 1/256 chip
  wire [10:0] position = {2'b00, base} + {{2{delta[8]}}, delta};

  // Pick the window bit, chip offset -1 to 2
  wire [1:0] select = position[9:8] + 2'd1;

  assign chip = window[select] ^ (boc & position[7]);

endmodule
