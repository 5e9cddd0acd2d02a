// Lane carrier NCO and wipe-off
module corr_lane_carrier (
  input  wire        clk,
  input  wire        load,
  input  wire [31:0] load_phase,
  input  wire [31:0] load_rate,
  input  wire        advance,
  input  wire [15:0] samples,
  output reg  [31:0] phase,
  output reg  [31:0] rate,
  output reg  [19:0] baseband_i,
  output reg  [19:0] baseband_q
);

  // Step four samples a cycle
  always @(posedge clk)
    if (load) begin
      phase <= load_phase;
      rate <= load_rate;
    end else if (advance) begin
      phase <= phase + {rate[29:0], 2'b00};
    end

  // Form the four sample phases, the last from three terms in carry-save form
  wire [31:0] rate_twice = {rate[30:0], 1'b0};
  wire [31:0] phase_1 = phase + rate;
  wire [31:0] phase_2 = phase + rate_twice;
  wire [31:0] partial_sum = phase ^ rate ^ rate_twice;
  wire [31:0] partial_carry = (phase & rate) | (phase & rate_twice) | (rate & rate_twice);
  wire [31:0] phase_3 = partial_sum + {partial_carry[30:0], 1'b0};

  reg [15:0] index;

  always @(posedge clk)
    index <= {phase_3[31:28], phase_2[31:28], phase_1[31:28], phase[31:28]};

  // Wipe off each sample
  wire [19:0] mixed_i;
  wire [19:0] mixed_q;

  genvar j;
  generate
    for (j = 0; j < 4; j = j + 1) begin : sample
      corr_lane_wipe u_wipe (
        .sample     (samples[4*j+3:4*j]),
        .index      (index[4*j+3:4*j]),
        .baseband_i (mixed_i[5*j+4:5*j]),
        .baseband_q (mixed_q[5*j+4:5*j])
      );
    end
  endgenerate

  always @(posedge clk) begin
    baseband_i <= mixed_i;
    baseband_q <= mixed_q;
  end

endmodule
