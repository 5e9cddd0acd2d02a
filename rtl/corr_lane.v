// Correlator lane
module corr_lane (
  input  wire         clk,
  input  wire         rst,
  output wire         idle,
  input  wire         start,
  input  wire [575:0] ctx,
  input  wire         abort,
  output wire         rd_req,
  output wire [8:0]   rd_addr,
  input  wire         rd_gnt,
  input  wire         rd_valid,
  input  wire [63:0]  rd_data,
  output wire         done,
  input  wire         done_ack,
  output wire         dump,
  output wire [575:0] ctx_out,
  output wire [255:0] acc_out
);

  reg        busy;
  reg        finished;
  reg        stop;
  reg        setup;
  reg        closes;
  reg [8:0]  cycles_left;
  reg        stage_1_valid;
  reg        stage_2_valid;
  reg        stage_3_valid;
  reg [15:0] count;
  reg        overrun;
  reg [29:0] sample_index;
  reg [63:0] loop_state;
  reg [63:0] configuration;

  wire        current_valid;
  wire        next_valid;
  wire        reads_idle;
  wire [15:0] samples;

  // Size the visit from the samples left in the integration. The cycle counter holds the
  // cycles left less one, so that its sign bit ends the visit.
  wire [15:0] length = ctx[571:556];
  wire [15:0] counted = ctx[225:210];
  wire [16:0] remaining_less_one = {1'b0, length} + {1'b1, ~counted};
  wire visit_closes = remaining_less_one[16] | (remaining_less_one[15:10] == 6'd0);
  wire [7:0] visit_last = remaining_less_one[16] ? 8'd0 : (visit_closes ? remaining_less_one[9:2] : 8'd255);

  // Count the buffer words of the visit in the cycle after the start
  wire [10:0] visit_span = {7'd0, sample_index[3:0]} + {1'b0, cycles_left[7:0], 2'b00} + 11'd19;

  // Issue four samples when the window holds them
  wire [3:0] offset = sample_index[3:0];
  wire more = ~cycles_left[8];
  wire spans = offset[3] & offset[2] & (offset[1] | offset[0]);
  wire issue = busy & ~stop & more & current_valid & (~spans | next_valid);
  wire finish = busy & (stop | ~more) & ~stage_1_valid & ~stage_2_valid & reads_idle;

  // Track the visit
  always @(posedge clk)
    if (rst)
      busy <= 1'b0;
    else if (start)
      busy <= 1'b1;
    else if (finish)
      busy <= 1'b0;

  always @(posedge clk)
    if (rst)
      finished <= 1'b0;
    else if (finish)
      finished <= 1'b1;
    else if (done_ack)
      finished <= 1'b0;

  always @(posedge clk)
    setup <= start;

  // Take an abort in the start cycle too
  always @(posedge clk)
    if (start)
      stop <= abort;
    else if (abort)
      stop <= 1'b1;

  always @(posedge clk)
    if (rst) begin
      stage_1_valid <= 1'b0;
      stage_2_valid <= 1'b0;
      stage_3_valid <= 1'b0;
    end else begin
      stage_1_valid <= issue;
      stage_2_valid <= stage_1_valid;
      stage_3_valid <= stage_2_valid;
    end

  // Load the context and step it per issued cycle
  always @(posedge clk)
    if (start) begin
      closes <= visit_closes;
      cycles_left <= {1'b0, visit_last};
      count <= counted;
      overrun <= ctx[226];
      sample_index <= ctx[383:354];
      loop_state <= ctx[511:448];
      configuration <= {4'd0, ctx[571:512]};
    end else if (issue) begin
      cycles_left <= cycles_left - 9'd1;
      count <= count + 16'd4;
      sample_index <= sample_index + 30'd4;
    end

  // Fetch samples
  corr_lane_fetch u_fetch (
    .clk           (clk),
    .rst           (rst),
    .active        (busy),
    .start         (start),
    .abort         (abort),
    .stop          (stop),
    .start_address (ctx[366:358]),
    .setup         (setup),
    .setup_words   (visit_span[10:4]),
    .advance       (issue),
    .offset        (offset),
    .rd_req        (rd_req),
    .rd_addr       (rd_addr),
    .rd_gnt        (rd_gnt),
    .rd_valid      (rd_valid),
    .rd_data       (rd_data),
    .current_valid (current_valid),
    .next_valid    (next_valid),
    .reads_idle    (reads_idle),
    .samples       (samples)
  );

  // Wipe off the carrier
  wire [31:0] carrier_phase;
  wire [31:0] carrier_rate;
  wire [19:0] baseband_i;
  wire [19:0] baseband_q;

  corr_lane_carrier u_carrier (
    .clk        (clk),
    .load       (start),
    .load_phase (ctx[287:256]),
    .load_rate  (ctx[415:384]),
    .advance    (issue),
    .samples    (samples),
    .phase      (carrier_phase),
    .rate       (carrier_rate),
    .baseband_i (baseband_i),
    .baseband_q (baseband_q)
  );

  // Generate the code replicas
  wire [31:0] code_phase;
  wire [31:0] code_rate;
  wire [9:0]  g1;
  wire [9:0]  g2;
  wire [9:0]  chips;
  wire [3:0]  window;
  wire [19:0] replica;

  corr_lane_code u_code (
    .clk         (clk),
    .load        (start),
    .load_phase  (ctx[319:288]),
    .load_rate   (ctx[447:416]),
    .load_g1     (ctx[329:320]),
    .load_g2     (ctx[339:330]),
    .load_chips  (ctx[349:340]),
    .load_window (ctx[353:350]),
    .g2_start    (configuration[27:18]),
    .narrow      (configuration[7:0]),
    .wide        (configuration[15:8]),
    .boc         (configuration[17:16] == 2'd1),
    .advance     (issue),
    .phase       (code_phase),
    .rate        (code_rate),
    .g1          (g1),
    .g2          (g2),
    .chips       (chips),
    .window      (window),
    .replica     (replica)
  );

  // Accumulate
  wire [209:0] accumulators;

  corr_lane_accum u_accum (
    .clk         (clk),
    .load        (start),
    .load_values (ctx[209:0]),
    .enable      (stage_3_valid),
    .baseband_i  (baseband_i),
    .baseband_q  (baseband_q),
    .replica     (replica),
    .values      (accumulators)
  );

  // Report the result, with the reserved bits of parts 3 and 8 as zero
  wire ended = closes & cycles_left[8];
  wire [255:0] integration = {29'd0, overrun, count, accumulators};

  assign idle = ~busy & ~finished;
  assign done = finished;
  assign dump = finished & ended;
  assign acc_out = integration;
  assign ctx_out = {configuration, loop_state, code_rate, carrier_rate,
                    sample_index, window, chips, g2, g1,
                    code_phase, carrier_phase,
                    ended ? 256'd0 : integration};

endmodule
