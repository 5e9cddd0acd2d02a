// Carrier and code loop filters
module corr_loop_filter (
  input  wire        clk,
  input  wire [15:0] carrier_error,
  input  wire [15:0] code_error,
  input  wire [16:0] code_error_less_one,
  input  wire [31:0] carrier_integrator,
  input  wire [31:0] code_integrator,
  input  wire [3:0]  carrier_k1,
  input  wire [3:0]  carrier_k2,
  input  wire [3:0]  code_k1,
  input  wire [3:0]  code_k2,
  output wire [31:0] carrier_rate_next,
  output wire [31:0] carrier_integrator_next,
  output wire [31:0] code_rate_next,
  output wire [31:0] code_integrator_next
);

  // The results follow the errors by one cycle. The first cycle scales the errors and
  // reduces each three-term sum to two, and the second adds and clamps on the way out. The
  // errors, integrators and gains must hold for both cycles.
  localparam [29:0] CODE_MAX = 30'h3fffffff;

  // Scale the errors by the gains
  wire [31:0] carrier_error_wide = {{16{carrier_error[15]}}, carrier_error};
  wire [33:0] code_error_wide = {{18{code_error[15]}}, code_error};
  wire [33:0] code_error_less_one_wide = {{17{code_error_less_one[16]}}, code_error_less_one};
  wire [31:0] carrier_proportional = carrier_error_wide << carrier_k1;
  wire [31:0] carrier_integral = carrier_error_wide << carrier_k2;
  wire [33:0] code_proportional = code_error_wide << code_k1;
  wire [33:0] code_integral = code_error_wide << code_k2;
  wire [15:0] code_k1_ones = ~(16'hffff << code_k1);
  wire [33:0] code_proportional_less_one = (code_error_less_one_wide << code_k1) | {18'd0, code_k1_ones};

  // Reduce the rate sums to carry-save form
  wire [31:0] carrier_rate_sum_bits = carrier_integrator ^ carrier_integral ^ carrier_proportional;
  wire [31:0] carrier_rate_carry_bits = (carrier_integrator & carrier_integral)
                                      | (carrier_integrator & carrier_proportional)
                                      | (carrier_integral & carrier_proportional);
  wire [33:0] code_integrator_wide = {2'b00, code_integrator};
  wire [33:0] code_rate_sum_bits = code_integrator_wide ^ code_integral ^ code_proportional;
  wire [33:0] code_rate_carry_bits = (code_integrator_wide & code_integral)
                                   | (code_integrator_wide & code_proportional)
                                   | (code_integral & code_proportional);

  // Clamp the code rate for an integrator clamped to zero or to the top, where the rate is
  // the proportional term alone or the top plus that term. The top plus a negative term is
  // that term less one within 30 bits.
  wire [29:0] rate_after_low = code_proportional[33] ? 30'd0 : code_proportional[29:0];
  wire [29:0] rate_after_high = ~code_proportional[33] ? CODE_MAX :
                                code_proportional_less_one[30] ? code_proportional_less_one[29:0] : 30'd0;

  reg [31:0] carrier_integral_held;
  reg [31:0] carrier_rate_sum;
  reg [31:0] carrier_rate_carry;
  reg [33:0] code_integral_held;
  reg [33:0] code_rate_sum;
  reg [33:0] code_rate_carry;
  reg [29:0] code_rate_after_low;
  reg [29:0] code_rate_after_high;

  always @(posedge clk) begin
    carrier_integral_held <= carrier_integral;
    carrier_rate_sum <= carrier_rate_sum_bits;
    carrier_rate_carry <= {carrier_rate_carry_bits[30:0], 1'b0};
    code_integral_held <= code_integral;
    code_rate_sum <= code_rate_sum_bits;
    code_rate_carry <= {code_rate_carry_bits[32:0], 1'b0};
    code_rate_after_low <= rate_after_low;
    code_rate_after_high <= rate_after_high;
  end

  // Add
  wire [31:0] carrier_integrator_sum = carrier_integrator + carrier_integral_held;
  wire [31:0] carrier_rate_total = carrier_rate_sum + carrier_rate_carry;
  wire [33:0] code_sum = code_integrator_wide + code_integral_held;
  wire [33:0] rate_sum = code_rate_sum + code_rate_carry;

  assign carrier_integrator_next = carrier_integrator_sum;
  assign carrier_rate_next = carrier_rate_total;

  // Clamp the code integrator
  wire        code_sum_low = code_sum[33];
  wire        code_sum_high = ~code_sum[33] & (code_sum[32:30] != 3'd0);
  wire [29:0] code_integrator_clamped = code_sum_low ? 30'd0 : code_sum_high ? CODE_MAX : code_sum[29:0];

  // Clamp the code rate
  wire        rate_sum_low = rate_sum[33];
  wire        rate_sum_high = ~rate_sum[33] & (rate_sum[32:30] != 3'd0);
  wire [29:0] rate_sum_clamped = rate_sum_low ? 30'd0 : rate_sum_high ? CODE_MAX : rate_sum[29:0];
  wire [29:0] code_rate_clamped = code_sum_low ? code_rate_after_low : code_sum_high ? code_rate_after_high : rate_sum_clamped;

  assign code_integrator_next = {2'b00, code_integrator_clamped};
  assign code_rate_next = {2'b00, code_rate_clamped};

endmodule
