// Code NCO step check

module corr_lane_nco_check (
  input wire        clk,
  input wire        issue,
  input wire        start,
  input wire [31:0] phase,
  input wire [31:0] rate,
  input wire [3:0]  window,
  input wire        generator_out
);

  logic        issued = 1'b0;
  logic        loaded = 1'b1;
  logic [31:0] phase_before;
  logic [31:0] rate_before;
  logic [3:0]  window_before;
  logic        generator_before;
  logic [32:0] sum;
  longint      checked = 0;
  longint      carries = 0;

  // Keep the state of the cycle before
  always @(posedge clk) begin
    issued <= issue;
    loaded <= start;
    phase_before <= phase;
    rate_before <= rate;
    window_before <= window;
    generator_before <= generator_out;
  end

  // Compare each issued cycle with phase + 4 rate and its carry. Bits 31 and 30 of the rate
  // drop out of 4 rate modulo 2^32, so the carry is taken on the 30-bit rate the lane uses.
  assign sum = {1'b0, phase_before} + {1'b0, rate_before[29:0], 2'b00};

  always @(posedge clk) begin
    if (issued && !loaded) begin
      checked <= checked + 1;
      if (sum[32]) carries <= carries + 1;
      assert (phase == sum[31:0])
        else $error("code NCO: phase %08h after an issued cycle from %08h at rate %08h, expected %08h",
                    phase, phase_before, rate_before, sum[31:0]);
      assert (window == (sum[32] ? {generator_before, window_before[3:1]} : window_before))
        else $error("code NCO: window %b after an issued cycle from %b, carry %b", window, window_before, sum[32]);
    end else if (!issued && !loaded) begin
      assert (phase == phase_before && window == window_before)
        else $error("code NCO: phase or window moved in a cycle with no issue");
    end
  end

  final $display("code NCO check %m: %0d issued cycles, %0d carries", checked, carries);

endmodule

bind corr_lane corr_lane_nco_check u_nco_check (
  .clk           (clk),
  .issue         (issue),
  .start         (start),
  .phase         (u_code.phase),
  .rate          (u_code.rate),
  .window        (u_code.window),
  .generator_out (u_code.g1[9] ^ u_code.g2[9])
);
