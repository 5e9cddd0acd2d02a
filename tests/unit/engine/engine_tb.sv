// Update engine testbench
`timescale 1ns/1ps

module engine_tb;

  localparam MAX_RECORDS = 8192;

  reg         clk = 1'b0;
  reg         rst = 1'b1;
  reg         in_valid = 1'b0;
  reg         in_last = 1'b0;
  reg  [63:0] in_data = 64'd0;
  reg         upd_ready = 1'b1;
  wire        upd_valid;
  wire [2:0]  upd_cluster;
  wire [6:0]  upd_slot;
  wire [63:0] upd_part6;
  wire [63:0] upd_part7;

  corr_update_engine dut (
    .clk         (clk),
    .rst         (rst),
    .in_valid    (in_valid),
    .in_last     (in_last),
    .in_data     (in_data),
    .upd_valid   (upd_valid),
    .upd_ready   (upd_ready),
    .upd_cluster (upd_cluster),
    .upd_slot    (upd_slot),
    .upd_part6   (upd_part6),
    .upd_part7   (upd_part7)
  );

  always #0.46295 clk = ~clk;

  reg [63:0]  words [0:MAX_RECORDS*10-1];
  reg [139:0] expected [0:MAX_RECORDS-1];
  integer     record_count;
  string      vector_dir;
  string      traffic;
  string      ready_mode;
  integer     seed;

  // Draw from a fixed xorshift sequence so every run repeats
  reg [31:0] random_state;

  function automatic [31:0] next_random(input [31:0] state);
    reg [31:0] x;
    begin
      x = state;
      x = x ^ (x << 13);
      x = x ^ (x >> 17);
      x = x ^ (x << 5);
      next_random = x;
    end
  endfunction

  task automatic draw(output integer value, input integer range);
    begin
      random_state = next_random(random_state);
      value = random_state % range;
    end
  endtask

  reg [31:0] ready_state;

  // Count cycles and keep the header times
  longint cycle = 0;
  longint header_cycle [0:MAX_RECORDS-1];

  integer headers_seen = 0;
  integer word_seen = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (in_valid) begin
      if (word_seen == 0) begin
        header_cycle[headers_seen] <= cycle;
        headers_seen <= headers_seen + 1;
      end
      word_seen <= in_last ? 0 : word_seen + 1;
    end
  end

  // Drive the records
  integer driven_records = 0;
  reg     driving_done = 1'b0;

  initial begin : drive
    integer r;
    integer w;
    integer gap;
    if (!$value$plusargs("vectors=%s", vector_dir))
      vector_dir = "build/unit/engine/vectors";
    if (!$value$plusargs("traffic=%s", traffic))
      traffic = "back_to_back";
    if (!$value$plusargs("ready=%s", ready_mode))
      ready_mode = "always";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("records=%d", record_count))
      record_count = 0;
    random_state = 32'h9e3779b9 ^ seed;
    ready_state = 32'h85ebca6b ^ (seed * 7919);
    if (record_count <= 0 || record_count > MAX_RECORDS) begin
      $display("engine_tb: +records=N (1 to %0d) is required", MAX_RECORDS);
      $display("BENCH FAIL");
      $finish;
    end
    $readmemh({vector_dir, "/records.hex"}, words, 0, record_count * 10 - 1);
    $readmemh({vector_dir, "/expected.hex"}, expected, 0, record_count - 1);
    $display("engine_tb: %0d records, traffic %s, ready %s, seed %0d", record_count, traffic, ready_mode, seed);

    repeat (16) @(posedge clk);
    rst <= 1'b0;
    repeat (3) @(posedge clk);

    for (r = 0; r < record_count; r = r + 1) begin
      for (w = 0; w < 10; w = w + 1) begin
        in_valid <= 1'b1;
        in_last <= (w == 9);
        in_data <= words[r*10 + w];
        @(posedge clk);
        gap = 0;
        if (traffic == "inner_gaps" && w != 9) begin
          draw(gap, 8);
          if (gap > 3)
            gap = 0;
        end
        if (traffic != "back_to_back" && w == 9) begin
          draw(gap, 24);
          if (gap > 12)
            gap = 0;
        end
        if (gap > 0) begin
          in_valid <= 1'b0;
          in_last <= 1'b0;
          in_data <= 64'hdeadbeefdeadbeef;
          repeat (gap) @(posedge clk);
        end
      end
      driven_records = driven_records + 1;
      if (driven_records % 1000 == 0)
        $display("engine_tb: %0d records sent", driven_records);
    end
    in_valid <= 1'b0;
    in_last <= 1'b0;
    driving_done = 1'b1;
  end

  // Hold upd_ready low at random, for one to six cycles at a time, or in the long mode for
  // eight to fifteen cycles with at least four ready cycles between, which fills both queue
  // entries without overflowing them at one record every ten cycles
  integer ready_low_left = 0;
  integer ready_high_left = 0;

  always @(posedge clk) begin
    if (ready_mode == "random") begin
      ready_state = next_random(ready_state);
      if (ready_low_left > 0) begin
        ready_low_left <= ready_low_left - 1;
        upd_ready <= (ready_low_left == 1);
      end else if (ready_state[3:0] < 4'd5) begin
        ready_low_left <= ready_state[6:4] % 6;
        upd_ready <= 1'b0;
      end else begin
        upd_ready <= 1'b1;
      end
    end else if (ready_mode == "long") begin
      ready_state = next_random(ready_state);
      if (ready_low_left > 0) begin
        ready_low_left <= ready_low_left - 1;
        upd_ready <= (ready_low_left == 1);
        ready_high_left <= 4 + ready_state[1:0];
      end else if (ready_high_left > 0) begin
        ready_high_left <= ready_high_left - 1;
        upd_ready <= 1'b1;
      end else begin
        ready_low_left <= 7 + (ready_state[10:8] % 8);
        upd_ready <= 1'b0;
      end
    end
  end

  // Check every update in order, and that a held update does not change
  integer     received = 0;
  integer     errors = 0;
  reg         held = 1'b0;
  reg [137:0] held_payload;
  longint     latency_min = 1000;
  longint     latency_max = 0;
  wire [137:0] payload = {upd_cluster, upd_slot, upd_part6, upd_part7};

  always @(posedge clk) begin
    if (!rst) begin
      if (held && (!upd_valid || payload !== held_payload)) begin
        errors = errors + 1;
        if (errors <= 10)
          $display("engine_tb: ERROR update %0d changed or dropped while upd_ready was low", received);
      end
      if (upd_valid && upd_ready && ready_mode == "always" && received < record_count) begin
        if (cycle - header_cycle[received] < latency_min)
          latency_min = cycle - header_cycle[received];
        if (cycle - header_cycle[received] > latency_max)
          latency_max = cycle - header_cycle[received];
      end
      if (upd_valid && upd_ready) begin
        if (received >= record_count) begin
          errors = errors + 1;
          if (errors <= 10)
            $display("engine_tb: ERROR extra update slot %0d", upd_slot);
        end else if ({1'b0, upd_cluster, 1'b0, upd_slot, upd_part6, upd_part7} !== expected[received]) begin
          errors = errors + 1;
          if (errors <= 10) begin
            $display("engine_tb: ERROR update %0d", received);
            $display("engine_tb:   got      cluster %0d slot %0d part6 %016x part7 %016x",
                     upd_cluster, upd_slot, upd_part6, upd_part7);
            $display("engine_tb:   expected cluster %0d slot %0d part6 %016x part7 %016x",
                     expected[received][139:136], expected[received][135:128],
                     expected[received][127:64], expected[received][63:0]);
          end
        end
        received = received + 1;
      end
      held = upd_valid && !upd_ready;
      held_payload = payload;
    end
  end

  // Finish once every update is in, with a watchdog
  initial begin : finish
    longint limit;
    wait (driving_done);
    limit = cycle + 200;
    while (received < record_count && cycle < limit)
      @(posedge clk);
    repeat (40) @(posedge clk);
    $display("engine_tb: %0d of %0d updates received, %0d errors", received, record_count, errors);
    if (ready_mode == "always")
      $display("engine_tb: latency from header to upd_valid %0d to %0d cycles", latency_min, latency_max);
    if (received == record_count && errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  initial begin : watchdog
    #(2000000);
    $display("engine_tb: watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
