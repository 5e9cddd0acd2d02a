// Signed sum of four wiped-off samples
module corr_lane_sum (
  input  wire [19:0] values,
  input  wire [3:0]  negate,
  output wire [6:0]  sum
);

  // Negate by inversion, adding the four carries at the end
  wire [6:0] term_0 = {{2{values[4]}}, values[4:0]} ^ {7{negate[0]}};
  wire [6:0] term_1 = {{2{values[9]}}, values[9:5]} ^ {7{negate[1]}};
  wire [6:0] term_2 = {{2{values[14]}}, values[14:10]} ^ {7{negate[2]}};
  wire [6:0] term_3 = {{2{values[19]}}, values[19:15]} ^ {7{negate[3]}};

  // Reduce in carry-save form, taking the carries into the free low bits
  wire [6:0] sum_1 = term_0 ^ term_1 ^ term_2;
  wire [6:0] carry_1 = {(term_0[5:0] & term_1[5:0]) | (term_0[5:0] & term_2[5:0]) | (term_1[5:0] & term_2[5:0]), negate[0]};
  wire [6:0] sum_2 = sum_1 ^ carry_1 ^ term_3;
  wire [6:0] carry_2 = {(sum_1[5:0] & carry_1[5:0]) | (sum_1[5:0] & term_3[5:0]) | (carry_1[5:0] & term_3[5:0]), negate[1]};
  wire [6:0] extra = {6'd0, negate[2]};
  wire [6:0] sum_3 = sum_2 ^ carry_2 ^ extra;
  wire [6:0] carry_3 = {(sum_2[5:0] & carry_2[5:0]) | (sum_2[5:0] & extra[5:0]) | (carry_2[5:0] & extra[5:0]), negate[3]};

  assign sum = sum_3 + carry_3;

endmodule
