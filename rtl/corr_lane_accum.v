// Lane accumulators
module corr_lane_accum (
  input  wire         clk,
  input  wire         load,
  input  wire [209:0] load_values,
  input  wire         enable,
  input  wire [19:0]  baseband_i,
  input  wire [19:0]  baseband_q,
  input  wire [19:0]  replica,
  output reg  [209:0] values
);

  // Sum each correlator over four samples
  wire [69:0] sums;
  reg  [69:0] sums_held;

  genvar r;
  generate
    for (r = 0; r < 5; r = r + 1) begin : pair
      corr_lane_sum u_sum_i (
        .values (baseband_i),
        .negate (replica[4*r+3:4*r]),
        .sum    (sums[14*r+6:14*r])
      );

      corr_lane_sum u_sum_q (
        .values (baseband_q),
        .negate (replica[4*r+3:4*r]),
        .sum    (sums[14*r+13:14*r+7])
      );
    end
  endgenerate

  always @(posedge clk)
    sums_held <= sums;

  // Add into the ten accumulators
  genvar k;
  generate
    for (k = 0; k < 10; k = k + 1) begin : total
      always @(posedge clk)
        if (load)
          values[21*k+20:21*k] <= load_values[21*k+20:21*k];
        else if (enable)
          values[21*k+20:21*k] <= values[21*k+20:21*k] + {{14{sums_held[7*k+6]}}, sums_held[7*k+6:7*k]};
    end
  endgenerate

endmodule
