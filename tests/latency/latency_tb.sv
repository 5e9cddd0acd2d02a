// Update latency testbench
`timescale 1ns/1ps

module latency_tb;

  localparam real CLK_PERIOD_NS = 0.9259;
  localparam real SMP_PERIOD_NS = 16.0;
  localparam int CLUSTERS = 8;
  localparam int LENGTH = 1024;
  localparam int SPACING = 128;
  localparam int WAIT_LIMIT = 60000;
  localparam logic [31:0] CARRIER_RATE = 32'h06EB_3E45;
  localparam logic [31:0] CODE_RATE = 32'h0430_B179;

  int limit;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        smp_clk = 1'b0;
  logic        smp_rst_n = 1'b0;
  logic [11:0] smp_data = 12'h000;
  logic        nav_rx_valid = 1'b0;
  logic        nav_rx_last = 1'b0;
  logic [63:0] nav_rx_data = 64'd0;
  logic        nav_tx_credit = 1'b0;
  logic        nav_peer_up = 1'b1;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [37:0] scan_in = '0;
  wire         nav_rx_credit;
  wire         nav_tx_valid;
  wire         nav_tx_last;
  wire  [63:0] nav_tx_data;
  wire         nav_link_up;
  wire  [37:0] scan_out;

  spadefish_corr dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .smp_clk       (smp_clk),
    .smp_rst_n     (smp_rst_n),
    .smp_data      (smp_data),
    .nav_rx_valid  (nav_rx_valid),
    .nav_rx_last   (nav_rx_last),
    .nav_rx_data   (nav_rx_data),
    .nav_rx_credit (nav_rx_credit),
    .nav_tx_valid  (nav_tx_valid),
    .nav_tx_last   (nav_tx_last),
    .nav_tx_data   (nav_tx_data),
    .nav_tx_credit (nav_tx_credit),
    .nav_link_up   (nav_link_up),
    .nav_peer_up   (nav_peer_up),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Clocks and a random sample stream
  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;

  always begin
    #(SMP_PERIOD_NS / 2.0) smp_clk = 1'b1;
    #(SMP_PERIOD_NS / 2.0) smp_clk = 1'b0;
    smp_data = 12'($urandom);
  end

  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // Probe each cluster's dump port and its part 6 and part 7 context macros
  wire [7:0] dump_valid = {dut.u_cluster7.dmp_valid, dut.u_cluster6.dmp_valid, dut.u_cluster5.dmp_valid,
                           dut.u_cluster4.dmp_valid, dut.u_cluster3.dmp_valid, dut.u_cluster2.dmp_valid,
                           dut.u_cluster1.dmp_valid, dut.u_cluster0.dmp_valid};
  wire [7:0] part6_we = {dut.u_cluster7.u_store.gen_part[6].u_sram.we, dut.u_cluster6.u_store.gen_part[6].u_sram.we,
                         dut.u_cluster5.u_store.gen_part[6].u_sram.we, dut.u_cluster4.u_store.gen_part[6].u_sram.we,
                         dut.u_cluster3.u_store.gen_part[6].u_sram.we, dut.u_cluster2.u_store.gen_part[6].u_sram.we,
                         dut.u_cluster1.u_store.gen_part[6].u_sram.we, dut.u_cluster0.u_store.gen_part[6].u_sram.we};
  wire [7:0] part7_we = {dut.u_cluster7.u_store.gen_part[7].u_sram.we, dut.u_cluster6.u_store.gen_part[7].u_sram.we,
                         dut.u_cluster5.u_store.gen_part[7].u_sram.we, dut.u_cluster4.u_store.gen_part[7].u_sram.we,
                         dut.u_cluster3.u_store.gen_part[7].u_sram.we, dut.u_cluster2.u_store.gen_part[7].u_sram.we,
                         dut.u_cluster1.u_store.gen_part[7].u_sram.we, dut.u_cluster0.u_store.gen_part[7].u_sram.we};
  wire [55:0] part6_addr = {dut.u_cluster7.u_store.gen_part[6].u_sram.addr, dut.u_cluster6.u_store.gen_part[6].u_sram.addr,
                            dut.u_cluster5.u_store.gen_part[6].u_sram.addr, dut.u_cluster4.u_store.gen_part[6].u_sram.addr,
                            dut.u_cluster3.u_store.gen_part[6].u_sram.addr, dut.u_cluster2.u_store.gen_part[6].u_sram.addr,
                            dut.u_cluster1.u_store.gen_part[6].u_sram.addr, dut.u_cluster0.u_store.gen_part[6].u_sram.addr};
  wire [55:0] part7_addr = {dut.u_cluster7.u_store.gen_part[7].u_sram.addr, dut.u_cluster6.u_store.gen_part[7].u_sram.addr,
                            dut.u_cluster5.u_store.gen_part[7].u_sram.addr, dut.u_cluster4.u_store.gen_part[7].u_sram.addr,
                            dut.u_cluster3.u_store.gen_part[7].u_sram.addr, dut.u_cluster2.u_store.gen_part[7].u_sram.addr,
                            dut.u_cluster1.u_store.gen_part[7].u_sram.addr, dut.u_cluster0.u_store.gen_part[7].u_sram.addr};
  wire [511:0] dump_data = dut.dmp_data;
  wire restart_marker = dut.u_cluster0.restart;
  wire sample_reset_seen = dut.u_west.u_crossing.smp_rst_n_sync;
  wire config_busy = dut.u_east.cfg_valid;

  function automatic int slot_of(int cluster);
    return 5 + 17 * cluster;
  endfunction

  // Router: receive credits and flits toward the bank
  logic [63:0] rx_flits[$];
  bit rx_last[$];
  int rx_credits = 0;

  always @(posedge clk) begin
    nav_rx_valid <= 1'b0;
    nav_rx_last <= 1'b0;
    if (!(nav_link_up && nav_peer_up)) begin
      rx_credits = 0;
    end else begin
      if (nav_rx_credit) rx_credits++;
      if (rx_credits > 0 && rx_flits.size() > 0) begin
        nav_rx_valid <= 1'b1;
        nav_rx_data <= rx_flits.pop_front();
        nav_rx_last <= rx_last.pop_front();
        rx_credits--;
      end
    end
  end

  // Router: one transmit credit back for every flit, after 16 at link start
  int tx_grants = 16;
  always @(posedge clk) begin
    nav_tx_credit <= 1'b0;
    if (nav_link_up && nav_peer_up) begin
      if (nav_tx_valid) tx_grants++;
      if (tx_grants > 0) begin
        nav_tx_credit <= 1'b1;
        tx_grants--;
      end
    end
  end

  // Queue one slot configuration packet: stop, parts 0 to 8, start
  task automatic configure(int cluster, int slot, int first_sample);
    logic [63:0] header;
    logic [63:0] parts [9];
    header = 64'd0;
    header[63:60] = 4'd1;
    header[59:57] = cluster[2:0];
    header[56:50] = slot[6:0];
    header[49:41] = 9'h1FF;
    header[40] = 1'b1;
    header[39] = 1'b1;
    for (int p = 0; p < 5; p++) parts[p] = 64'd0;
    parts[5] = {30'(first_sample), 4'b0000, 10'd0, 10'h155, 10'h3FF};
    parts[6] = {CODE_RATE, CARRIER_RATE};
    parts[7] = {CODE_RATE, CARRIER_RATE};
    parts[8] = {4'd0, 16'(LENGTH), 4'd0, 4'd0, 4'd0, 4'd0, 10'h155, 2'd0, 8'd64, 8'd32};
    rx_flits.push_back(header);
    rx_last.push_back(1'b0);
    for (int p = 0; p < 9; p++) begin
      rx_flits.push_back(parts[p]);
      rx_last.push_back(p == 8);
    end
  endtask

  // Measure each cluster's first dump: first word out to the update's part 6 and part 7 writes
  longint dump_cycle [CLUSTERS];
  longint part6_cycle [CLUSTERS];
  longint part7_cycle [CLUSTERS];
  bit contended [CLUSTERS];
  bit wrong_slot [CLUSTERS];
  bit armed = 0;

  always @(posedge clk) begin
    if (armed) begin
      for (int c = 0; c < CLUSTERS; c++) begin
        if (dump_valid[c] && dump_cycle[c] < 0) begin
          dump_cycle[c] = cycle;
          $display("cycle %0d: cluster %0d dumps slot %0d, sample index %0d, restart count %0d", cycle, c,
                   dump_data[64*c+30 +: 7], dump_data[64*c +: 30], dump_data[64*c+40 +: 4]);
          if (dump_data[64*c+30 +: 7] != 7'(slot_of(c))) wrong_slot[c] = 1;
        end
        if (dump_cycle[c] >= 0 && part7_cycle[c] < 0) begin
          // Any other dump or configuration word in flight is contention
          if ((dump_valid & ~(8'd1 << c)) != 8'd0 || config_busy) contended[c] = 1;
          if (part6_we[c] && part6_addr[7*c +: 7] == 7'(slot_of(c)) && part6_cycle[c] < 0) part6_cycle[c] = cycle;
          if (part7_we[c] && part7_addr[7*c +: 7] == 7'(slot_of(c))) begin
            part7_cycle[c] = cycle;
            $display("cycle %0d: cluster %0d writes the update, part 6 after %0d cycles, part 7 after %0d",
                     cycle, c, part6_cycle[c] - dump_cycle[c], part7_cycle[c] - dump_cycle[c]);
          end
        end
      end
    end
  end

  int worst;
  int failures;
  longint started;
  bit marker_seen;

  initial begin
    if (!$value$plusargs("limit=%d", limit)) limit = 48;
    for (int c = 0; c < CLUSTERS; c++) begin
      dump_cycle[c] = -1;
      part6_cycle[c] = -1;
      part7_cycle[c] = -1;
      contended[c] = 0;
      wrong_slot[c] = 0;
    end

    // Release the core reset, then the sample reset
    repeat (32) @(posedge clk);
    rst_n <= 1'b1;
    $display("cycle %0d: rst_n released", cycle);
    repeat (8) @(posedge smp_clk);
    smp_rst_n <= 1'b1;
    $display("cycle %0d: smp_rst_n released", cycle);

    // Wait until the core sees the sample domain out of reset
    marker_seen = 0;
    started = cycle;
    while (!sample_reset_seen || cycle < started + 200) begin
      @(posedge clk);
      if (restart_marker && !marker_seen) begin
        marker_seen = 1;
        $display("cycle %0d: restart marker reaches cluster 0", cycle);
      end
      if (cycle > started + 2000) begin
        $display("FAIL check-latency: the core never saw the sample reset end");
        $finish;
      end
    end
    if (!marker_seen) $display("cycle %0d: no restart marker reached cluster 0", cycle);
    if (!nav_link_up) begin
      $display("FAIL check-latency: nav_link_up is low after reset");
      $finish;
    end

    // Start one slot per cluster, spaced so that no two dumps meet
    for (int c = 0; c < CLUSTERS; c++) configure(c, slot_of(c), SPACING * c);
    armed = 1;
    $display("cycle %0d: configuration queued, L = %0d, slots %0d samples apart", cycle, LENGTH, SPACING);

    // Wait for every update
    started = cycle;
    while (cycle < started + WAIT_LIMIT) begin
      bit all_done;
      @(posedge clk);
      all_done = 1;
      for (int c = 0; c < CLUSTERS; c++) if (part7_cycle[c] < 0) all_done = 0;
      if (all_done) break;
    end

    // Report
    worst = -1;
    failures = 0;
    for (int c = 0; c < CLUSTERS; c++) begin
      if (dump_cycle[c] < 0) begin
        $display("ERROR: cluster %0d slot %0d sent no dump within %0d cycles", c, slot_of(c), WAIT_LIMIT);
        failures++;
      end else if (part7_cycle[c] < 0) begin
        $display("ERROR: cluster %0d slot %0d: no update written since its dump at cycle %0d (part 6 %s)",
                 c, slot_of(c), dump_cycle[c], (part6_cycle[c] < 0) ? "not written" : "written");
        failures++;
      end else begin
        if (wrong_slot[c]) begin
          $display("ERROR: cluster %0d dumped another slot than %0d first", c, slot_of(c));
          failures++;
        end
        if (contended[c]) begin
          $display("ERROR: cluster %0d: another dump or configuration word was in flight", c);
          failures++;
        end
        if (int'(part7_cycle[c] - dump_cycle[c]) > worst) worst = int'(part7_cycle[c] - dump_cycle[c]);
        if (part7_cycle[c] - dump_cycle[c] > limit) begin
          $display("ERROR: cluster %0d: %0d cycles, over the limit", c, part7_cycle[c] - dump_cycle[c]);
          failures++;
        end
      end
    end
    if (dump_cycle[0] >= 0 && part7_cycle[0] >= 0)
      $display("west-most cluster 0 slot %0d: %0d cycles", slot_of(0), part7_cycle[0] - dump_cycle[0]);
    if (dump_cycle[7] >= 0 && part7_cycle[7] >= 0)
      $display("east-most cluster 7 slot %0d: %0d cycles", slot_of(7), part7_cycle[7] - dump_cycle[7]);
    if (failures == 0)
      $display("PASS check-latency: worst update latency %0d cycles, limit %0d", worst, limit);
    else if (worst < 0)
      $display("FAIL check-latency: %0d clusters failed, no latency measured, limit %0d", failures, limit);
    else
      $display("FAIL check-latency: %0d clusters failed, worst measured latency %0d cycles, limit %0d",
               failures, worst, limit);
    $finish;
  end

endmodule
