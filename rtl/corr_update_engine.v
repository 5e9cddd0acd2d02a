// Update engine
module corr_update_engine (
  input  wire        clk,
  input  wire        rst,
  input  wire        in_valid,
  input  wire        in_last,
  input  wire [63:0] in_data,
  output wire        upd_valid,
  input  wire        upd_ready,
  output wire [2:0]  upd_cluster,
  output wire [6:0]  upd_slot,
  output wire [63:0] upd_part6,
  output wire [63:0] upd_part7
);

  // Count the words of each record
  reg [3:0] word_count;

  always @(posedge clk) begin
    if (rst)
      word_count <= 4'd0;
    else if (in_valid & in_last)
      word_count <= 4'd0;
    else if (in_valid)
      word_count <= word_count + 4'd1;
  end

  wire take_header = in_valid & (word_count == 4'd0);
  wire take_part0 = in_valid & (word_count == 4'd1);
  wire take_part1 = in_valid & (word_count == 4'd2);
  wire take_part2 = in_valid & (word_count == 4'd3);
  wire take_part3 = in_valid & (word_count == 4'd4);
  wire take_part7 = in_valid & (word_count == 4'd6);
  wire take_part8 = in_valid & (word_count == 4'd7);

  // Capture the header fields and the accumulators as their words arrive
  reg [6:0]  header_slot;
  reg [2:0]  header_cluster;
  reg [20:0] prompt_i;
  reg [20:0] prompt_q;
  reg [20:0] narrow_early_i;
  reg        narrow_early_q_low;
  reg [20:0] narrow_early_q;
  reg [20:0] narrow_late_i;
  reg [20:0] narrow_late_q;
  reg [1:0]  wide_early_i_low;
  reg [20:0] wide_early_i;
  reg [20:0] wide_early_q;
  reg [20:0] wide_late_i;
  reg [2:0]  wide_late_q_low;
  reg [20:0] wide_late_q;
  reg [63:0] loop_state;

  always @(posedge clk) begin
    if (take_header) begin
      header_slot <= in_data[36:30];
      header_cluster <= in_data[39:37];
    end
    if (take_part0) begin
      prompt_i <= in_data[20:0];
      prompt_q <= in_data[41:21];
      narrow_early_i <= in_data[62:42];
      narrow_early_q_low <= in_data[63];
    end
    if (take_part1) begin
      narrow_early_q <= {in_data[19:0], narrow_early_q_low};
      narrow_late_i <= in_data[40:20];
      narrow_late_q <= in_data[61:41];
      wide_early_i_low <= in_data[63:62];
    end
    if (take_part2) begin
      wide_early_i <= {in_data[18:0], wide_early_i_low};
      wide_early_q <= in_data[39:19];
      wide_late_i <= in_data[60:40];
      wide_late_q_low <= in_data[63:61];
    end
    if (take_part3)
      wide_late_q <= {in_data[17:0], wide_late_q_low};
    if (take_part7)
      loop_state <= in_data;
  end

  // Start the carrier divider four cycles after part 0 and the code divider three after part 3
  reg [3:0] carrier_token;
  reg [2:0] code_token;

  always @(posedge clk) begin
    if (rst) begin
      carrier_token <= 4'd0;
      code_token <= 3'd0;
    end else begin
      carrier_token <= {carrier_token[2:0], take_part0};
      code_token <= {code_token[1:0], take_part3};
    end
  end

  // The datapath registers below run free. Each stage settles from the captured words in
  // fewer cycles than its divider start waits, and the dividers take their operands at start.

  // Take the absolute values of the prompt pair, then form the carrier divisor and its triple
  reg [20:0] prompt_i_abs;
  reg [20:0] prompt_q_abs;
  reg        carrier_negative;
  reg [21:0] carrier_divisor;
  reg [23:0] carrier_divisor_triple;

  always @(posedge clk) begin
    prompt_i_abs <= prompt_i[20] ? -prompt_i : prompt_i;
    prompt_q_abs <= prompt_q[20] ? -prompt_q : prompt_q;
    carrier_negative <= prompt_i[20] ^ prompt_q[20];
    carrier_divisor <= {1'b0, prompt_i_abs} + {1'b0, prompt_q_abs};
    carrier_divisor_triple <= {2'b00, carrier_divisor} + {1'b0, carrier_divisor, 1'b0};
  end

  // Form the envelope magnitudes
  wire [20:0] narrow_early_magnitude_now;
  wire [20:0] narrow_late_magnitude_now;
  wire [20:0] wide_early_magnitude_now;
  wire [20:0] wide_late_magnitude_now;

  corr_magnitude u_narrow_early (
    .in_phase   (narrow_early_i),
    .quadrature (narrow_early_q),
    .magnitude  (narrow_early_magnitude_now)
  );

  corr_magnitude u_narrow_late (
    .in_phase   (narrow_late_i),
    .quadrature (narrow_late_q),
    .magnitude  (narrow_late_magnitude_now)
  );

  corr_magnitude u_wide_early (
    .in_phase   (wide_early_i),
    .quadrature (wide_early_q),
    .magnitude  (wide_early_magnitude_now)
  );

  corr_magnitude u_wide_late (
    .in_phase   (wide_late_i),
    .quadrature (wide_late_q),
    .magnitude  (wide_late_magnitude_now)
  );

  reg [20:0] narrow_early_magnitude;
  reg [20:0] narrow_late_magnitude;
  reg [20:0] wide_early_magnitude;
  reg [20:0] wide_late_magnitude;

  always @(posedge clk) begin
    narrow_early_magnitude <= narrow_early_magnitude_now;
    narrow_late_magnitude <= narrow_late_magnitude_now;
    wide_early_magnitude <= wide_early_magnitude_now;
    wide_late_magnitude <= wide_late_magnitude_now;
  end

  // Form the code divisor and the narrow slope
  reg [21:0] code_divisor;
  reg [23:0] narrow_slope;

  always @(posedge clk) begin
    code_divisor <= {1'b0, narrow_early_magnitude} + {1'b0, narrow_late_magnitude};
    narrow_slope <= {2'b00, narrow_early_magnitude, 1'b0} - {2'b00, narrow_late_magnitude, 1'b0};
  end

  // Subtract the wide early magnitude, in both signs, and triple the code divisor
  reg [23:0] slope_difference;
  reg [23:0] slope_difference_negated;
  reg [23:0] code_divisor_triple;

  always @(posedge clk) begin
    slope_difference <= narrow_slope - {3'b000, wide_early_magnitude};
    slope_difference_negated <= {3'b000, wide_early_magnitude} - narrow_slope;
    code_divisor_triple <= {2'b00, code_divisor} + {1'b0, code_divisor, 1'b0};
  end

  // Add the wide late magnitude in both signs. Take the absolute value after the register,
  // so the sign selects from a flip-flop.
  reg [23:0] code_numerator;
  reg [22:0] code_numerator_negated;

  always @(posedge clk) begin
    code_numerator <= slope_difference + {3'b000, wide_late_magnitude};
    code_numerator_negated <= slope_difference_negated[22:0] - {2'b00, wide_late_magnitude};
  end

  wire        code_negative = code_numerator[23];
  wire [22:0] code_numerator_abs = code_negative ? code_numerator_negated : code_numerator[22:0];

  // Divide
  wire        carrier_done;
  wire [15:0] carrier_quotient;
  wire        code_done;
  wire [15:0] code_error;
  wire [16:0] code_error_less_one;

  corr_divider #(
    .WIDTH (22)
  ) u_carrier_divider (
    .clk               (clk),
    .rst               (rst),
    .start             (carrier_token[3]),
    .numerator         ({2'b00, prompt_q_abs}),
    .divisor           (carrier_divisor),
    .divisor_triple    (carrier_divisor_triple),
    .negative          (carrier_negative),
    .done              (carrier_done),
    .quotient          (carrier_quotient),
    .quotient_less_one ()
  );

  corr_divider #(
    .WIDTH (22)
  ) u_code_divider (
    .clk               (clk),
    .rst               (rst),
    .start             (code_token[2]),
    .numerator         (code_numerator_abs),
    .divisor           (code_divisor),
    .divisor_triple    (code_divisor_triple),
    .negative          (code_negative),
    .done              (code_done),
    .quotient          (code_error),
    .quotient_less_one (code_error_less_one)
  );

  // Hold the carrier error, because the next record can restart its divider before this
  // record's loop update
  reg [15:0] carrier_error;

  always @(posedge clk) begin
    if (carrier_done)
      carrier_error <= carrier_quotient;
  end

  // Hold the slot and loop state of the record until its loop update. The next record's part 8
  // arrives no earlier than the cycle that pushes this update.
  reg [6:0]  record_slot;
  reg [2:0]  record_cluster;
  reg [63:0] record_loop_state;
  reg [15:0] record_gains;

  always @(posedge clk) begin
    if (take_part8) begin
      record_slot <= header_slot;
      record_cluster <= header_cluster;
      record_loop_state <= loop_state;
      record_gains <= in_data[43:28];
    end
  end

  // Run the loop filters once the code error and the configuration are both in
  reg  configuration_waiting;
  reg  code_waiting;
  reg  loop_second_cycle;
  wire code_ready = code_done | code_waiting;
  wire run_loop = code_ready & configuration_waiting;

  always @(posedge clk) begin
    if (rst) begin
      configuration_waiting <= 1'b0;
      code_waiting <= 1'b0;
      loop_second_cycle <= 1'b0;
    end else begin
      configuration_waiting <= (configuration_waiting & ~run_loop) | take_part8;
      code_waiting <= code_ready & ~run_loop;
      loop_second_cycle <= run_loop;
    end
  end

  wire [31:0] carrier_rate_next;
  wire [31:0] carrier_integrator_next;
  wire [31:0] code_rate_next;
  wire [31:0] code_integrator_next;

  corr_loop_filter u_loop_filter (
    .clk                     (clk),
    .carrier_error           (carrier_error),
    .code_error              (code_error),
    .code_error_less_one     (code_error_less_one),
    .carrier_integrator      (record_loop_state[31:0]),
    .code_integrator         (record_loop_state[63:32]),
    .carrier_k1              (record_gains[3:0]),
    .carrier_k2              (record_gains[7:4]),
    .code_k1                 (record_gains[11:8]),
    .code_k2                 (record_gains[15:12]),
    .carrier_rate_next       (carrier_rate_next),
    .carrier_integrator_next (carrier_integrator_next),
    .code_rate_next          (code_rate_next),
    .code_integrator_next    (code_integrator_next)
  );

  // Queue the update record
  wire [137:0] update_record = {record_cluster, record_slot,
                                code_rate_next, carrier_rate_next,
                                code_integrator_next, carrier_integrator_next};
  wire [137:0] queue_head;

  corr_update_queue #(
    .WIDTH (138)
  ) u_queue (
    .clk       (clk),
    .rst       (rst),
    .push      (loop_second_cycle),
    .push_data (update_record),
    .out_valid (upd_valid),
    .out_ready (upd_ready),
    .out_data  (queue_head)
  );

  assign upd_cluster = queue_head[137:135];
  assign upd_slot = queue_head[134:128];
  assign upd_part6 = queue_head[127:64];
  assign upd_part7 = queue_head[63:0];

endmodule
