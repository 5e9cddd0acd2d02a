// Four-state reset testbench
`timescale 1ns/1ps

module reset_x_tb;

  parameter CYCLES = 6000;
  parameter MAX_ERRORS = 10;

  reg         clk = 1'b0;
  reg         rst_n = 1'b0;
  reg         smp_clk = 1'b0;
  reg         smp_rst_n = 1'b0;
  reg  [11:0] smp_data = 12'h000;
  reg         nav_rx_valid = 1'b0;
  reg         nav_rx_last = 1'b0;
  reg  [63:0] nav_rx_data = 64'd0;
  reg         nav_tx_credit = 1'b0;
  reg         nav_peer_up = 1'b1;
  reg         scan_en = 1'b0;
  reg         test_mode = 1'b0;
  reg  [37:0] scan_in = 38'd0;
  wire        nav_rx_credit;
  wire        nav_tx_valid;
  wire        nav_tx_last;
  wire [63:0] nav_tx_data;
  wire        nav_link_up;
  wire [37:0] scan_out;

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
  always #0.463 clk = ~clk;

  integer seed = 1;
  always begin
    #3.1 smp_clk = 1'b1;
    #8.0 smp_clk = 1'b0;
    #4.9 smp_data = $random(seed);
  end

  integer cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // Hold each reset for its minimum length, both from time zero
  integer core_edges = 0;
  integer sample_edges = 0;
  reg checking = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      core_edges = core_edges + 1;
      if (core_edges == 16) begin
        rst_n <= 1'b1;
        checking <= 1'b1;
        $display("cycle %0d: rst_n released after 16 clk cycles, checking from here", cycle);
      end
    end
  end

  always @(posedge smp_clk) begin
    if (!smp_rst_n) begin
      sample_edges = sample_edges + 1;
      if (sample_edges == 4) begin
        smp_rst_n <= 1'b1;
        $display("cycle %0d: smp_rst_n released after 4 smp_clk cycles", cycle);
      end
    end
  end

  // Check the control outputs on both clock edges
  wire [38:0] control = {nav_rx_credit, nav_tx_valid, nav_tx_last, nav_link_up, scan_out};
  integer errors = 0;
  integer edges = 0;

  task check_outputs;
    input [8*8-1:0] edge_name;
    begin
      if (checking) begin
        edges = edges + 1;
        if (^control === 1'bx) begin
          errors = errors + 1;
          $display("ERROR cycle %0d, %0s edge: nav_rx_credit %b nav_tx_valid %b nav_tx_last %b nav_link_up %b scan_out %b",
                   cycle, edge_name, nav_rx_credit, nav_tx_valid, nav_tx_last, nav_link_up, scan_out);
          if (errors >= MAX_ERRORS) finish_run;
        end
      end
    end
  endtask

  always @(posedge clk) check_outputs("rising");
  always @(negedge clk) check_outputs("falling");

  // Router: count receive credits and send queued flits against them
  reg  [64:0] flits [0:31];
  integer queued = 0;
  integer sent = 0;
  integer rx_credits = 0;

  always @(posedge clk) begin
    nav_rx_valid <= 1'b0;
    nav_rx_last <= 1'b0;
    if (!(nav_link_up === 1'b1 && nav_peer_up)) begin
      rx_credits = 0;
    end else begin
      if (nav_rx_credit === 1'b1) rx_credits = rx_credits + 1;
      if (rx_credits > 0 && sent < queued) begin
        nav_rx_valid <= 1'b1;
        nav_rx_last <= flits[sent][64];
        nav_rx_data <= flits[sent][63:0];
        sent = sent + 1;
        rx_credits = rx_credits - 1;
      end
    end
  end

  // Router: 16 transmit credits at link start, then one back for every flit
  integer tx_grants = 16;
  integer tx_flits = 0;
  integer records = 0;

  always @(posedge clk) begin
    nav_tx_credit <= 1'b0;
    if (nav_link_up === 1'b1 && nav_peer_up) begin
      if (nav_tx_valid === 1'b1) begin
        tx_grants = tx_grants + 1;
        tx_flits = tx_flits + 1;
        if (nav_tx_last === 1'b1) begin
          records = records + 1;
          $display("cycle %0d: record %0d sent", cycle, records);
        end
      end
      if (tx_grants > 0) begin
        nav_tx_credit <= 1'b1;
        tx_grants = tx_grants - 1;
      end
    end
  end

  // Queue one slot configuration packet with L = 1024. The count in part 3
  // starts at 1020, so the first visit is four samples long and dumps early.
  task configure;
    input [2:0] cluster;
    input [6:0] slot;
    integer p;
    begin
      flits[queued] = {1'b0, 4'd1, cluster, slot, 9'h1FF, 1'b1, 1'b1, 39'd0};
      for (p = 0; p < 9; p = p + 1) flits[queued + 1 + p] = {p == 8, 64'd0};
      flits[queued + 4][63:0] = {30'd0, 16'd1020, 18'd0};
      flits[queued + 6][63:0] = {30'd0, 4'b0000, 10'd0, 10'h155, 10'h3FF};
      flits[queued + 7][63:0] = {32'h0430_B179, 32'h06EB_3E45};
      flits[queued + 8][63:0] = {32'h0430_B179, 32'h06EB_3E45};
      flits[queued + 9][63:0] = {4'd0, 16'd1024, 16'd0, 10'h155, 2'd0, 8'd64, 8'd32};
      queued = queued + 10;
    end
  endtask

  task finish_run;
    begin
      $display("%0d clk edges checked, %0d transmit flits, %0d records", edges, tx_flits, records);
      if (errors == 0 && edges > 0)
        $display("PASS check-reset-x: no X or Z on a control output at %0d clk edges after reset", edges);
      else
        $display("FAIL check-reset-x: %0d of %0d clk edges with an X or Z control output", errors, edges);
      $finish;
    end
  endtask

  initial begin
    // Send the packet once the link is up, after the sample reset has ended
    wait (smp_rst_n === 1'b1);
    repeat (200) @(posedge clk);
    configure(3'd0, 7'd5);
    configure(3'd7, 7'd124);
    $display("cycle %0d: two slot configuration packets queued", cycle);
    while (cycle < CYCLES) begin
      @(posedge clk);
      if (cycle % 2000 == 0)
        $display("cycle %0d: %0d edges checked, %0d errors, %0d receive flits sent, %0d transmit flits",
                 cycle, edges, errors, sent, tx_flits);
    end
    if (sent != queued) begin
      errors = errors + 1;
      $display("ERROR: only %0d of %0d receive flits were sent", sent, queued);
    end
    if (records == 0) begin
      errors = errors + 1;
      $display("ERROR: no dump record was sent, so the run had no transmit traffic");
    end
    finish_run;
  end

endmodule
