// Lane code NCO, generator and replicas
module corr_lane_code (
  input  wire        clk,
  input  wire        load,
  input  wire [31:0] load_phase,
  input  wire [31:0] load_rate,
  input  wire [9:0]  load_g1,
  input  wire [9:0]  load_g2,
  input  wire [9:0]  load_chips,
  input  wire [3:0]  load_window,
  input  wire [9:0]  g2_start,
  input  wire [7:0]  narrow,
  input  wire [7:0]  wide,
  input  wire        boc,
  input  wire        advance,
  output reg  [31:0] phase,
  output reg  [31:0] rate,
  output reg  [9:0]  g1,
  output reg  [9:0]  g2,
  output reg  [9:0]  chips,
  output reg  [3:0]  window,
  output reg  [19:0] replica
);

  // Use the rate modulo 2^30, so a cycle moves at most one chip
  wire [29:0] step = rate[29:0];

  // Find each carry one step ahead, from the phase plus eight steps, so that the window and
  // the generator move on a register. After a load the carry settles in the next cycle,
  // well before the first issue, which waits at least three cycles for buffer data.
  wire [32:0] phase_next = {1'b0, phase} + {1'b0, step, 2'b00};
  wire [33:0] phase_after = {2'b00, phase} + {1'b0, step, 3'b000};
  wire generator_out = g1[9] ^ g2[9];
  wire period_end = chips == 10'd1022;
  reg chip_end;

  always @(posedge clk)
    if (advance)
      chip_end <= phase_after[33:32] != {1'b0, phase_next[32]};
    else
      chip_end <= phase_next[32];

  // Step the phase, the chip window and the generator
  always @(posedge clk)
    if (load) begin
      phase <= load_phase;
      rate <= load_rate;
      g1 <= load_g1;
      g2 <= load_g2;
      chips <= load_chips;
      window <= load_window;
    end else if (advance) begin
      phase <= phase_next[31:0];
      if (chip_end) begin
        window <= {generator_out, window[3:1]};
        if (period_end) begin
          g1 <= 10'h3ff;
          g2 <= g2_start;
          chips <= 10'd0;
        end else begin
          g1 <= {g1[8:0], g1[2] ^ g1[9]};
          g2 <= {g2[8:0], g2[1] ^ g2[2] ^ g2[5] ^ g2[7] ^ g2[8] ^ g2[9]};
          chips <= chips + 10'd1;
        end
      end
    end

  // Place the four samples, the last from three terms in carry-save form
  wire [32:0] step_once = {3'b000, step};
  wire [32:0] step_twice = {2'b00, step, 1'b0};
  wire [32:0] phase_wide = {1'b0, phase};
  wire [32:0] offset_1 = phase_wide + step_once;
  wire [32:0] offset_2 = phase_wide + step_twice;
  wire [32:0] partial_sum = phase_wide ^ step_once ^ step_twice;
  wire [32:0] partial_carry = (phase_wide & step_once) | (phase_wide & step_twice) | (step_once & step_twice);
  wire [32:0] offset_3 = partial_sum + {partial_carry[31:0], 1'b0};

  // Keep the top bits, in 1/256 chip
  reg [35:0] base;
  reg [3:0]  window_used;

  always @(posedge clk) begin
    base <= {offset_3[32:24], offset_2[32:24], offset_1[32:24], 1'b0, phase[31:24]};
    window_used <= window;
  end

  // Form the five replicas of each sample
  wire [8:0] narrow_early = {1'b0, narrow};
  wire [8:0] narrow_late = 9'd0 - {1'b0, narrow};
  wire [8:0] wide_early = {1'b0, wide};
  wire [8:0] wide_late = 9'd0 - {1'b0, wide};
  wire [44:0] spacing = {wide_late, wide_early, narrow_late, narrow_early, 9'd0};
  wire [19:0] chip;

  genvar r;
  genvar j;
  generate
    for (r = 0; r < 5; r = r + 1) begin : pair
      for (j = 0; j < 4; j = j + 1) begin : sample
        corr_lane_replica u_replica (
          .base   (base[9*j+8:9*j]),
          .delta  (spacing[9*r+8:9*r]),
          .window (window_used),
          .boc    (boc),
          .chip   (chip[4*r+j])
        );
      end
    end
  endgenerate

  always @(posedge clk)
    replica <= chip;

endmodule
