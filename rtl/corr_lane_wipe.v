// Carrier table and wipe-off of one sample
module corr_lane_wipe (
  input  wire [3:0] sample,
  input  wire [3:0] index,
  output wire [4:0] baseband_i,
  output wire [4:0] baseband_q
);

  // Look up the carrier, written as logic so that synthesis does not infer a ROM.
  // The magnitude is 2 in the middle of each octant and 3 or 1 at its ends.
  wire middle = index[1] ^ index[0];
  wire cosine_large = index[2] ~^ index[1];
  wire [2:0] cosine_magnitude = middle ? 3'd2 : (cosine_large ? 3'd3 : 3'd1);
  wire [2:0] sine_magnitude = middle ? 3'd2 : (cosine_large ? 3'd1 : 3'd3);
  wire cosine_negative = index[3] ^ index[2];
  wire sine_negative = index[3];
  wire signed [2:0] cosine = cosine_negative ? -cosine_magnitude : cosine_magnitude;
  wire signed [2:0] sine = sine_negative ? -sine_magnitude : sine_magnitude;

  // Decode sign and magnitude
  wire signed [2:0] magnitude_i = sample[2] ? 3'sd3 : 3'sd1;
  wire signed [2:0] magnitude_q = sample[0] ? 3'sd3 : 3'sd1;
  wire signed [2:0] value_i = sample[3] ? -magnitude_i : magnitude_i;
  wire signed [2:0] value_q = sample[1] ? -magnitude_q : magnitude_q;

  // Mix down
  wire signed [4:0] i_cos = value_i * cosine;
  wire signed [4:0] q_sin = value_q * sine;
  wire signed [4:0] q_cos = value_q * cosine;
  wire signed [4:0] i_sin = value_i * sine;

  assign baseband_i = i_cos + q_sin;
  assign baseband_q = q_cos - i_sin;

endmodule
