// Cluster smoke test with the lane RTL

`timescale 1ns/1ps

module tb_smoke;

  parameter int LANES = 3;

  localparam int SLOTS = 8;

  logic        clk = 1'b0;
  logic        rst_n;
  logic        sb_valid;
  logic [1:0]  sb_band;
  logic [63:0] sb_data;
  logic        sw_valid;
  logic        sw_update;
  logic        sw_last;
  logic [6:0]  sw_slot;
  logic [3:0]  sw_part;
  logic [63:0] sw_data;
  wire         dmp_valid;
  wire         dmp_last;
  wire [63:0]  dmp_data;
  logic        dmp_credit;
  wire [3:0]   scan_out;

  always #0.5 clk = ~clk;

  corr_cluster #(
    .LANES (LANES)
  ) dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .sb_valid   (sb_valid),
    .sb_band    (sb_band),
    .sb_data    (sb_data),
    .sw_valid   (sw_valid),
    .sw_update  (sw_update),
    .sw_last    (sw_last),
    .sw_slot    (sw_slot),
    .sw_part    (sw_part),
    .sw_data    (sw_data),
    .dmp_valid  (dmp_valid),
    .dmp_last   (dmp_last),
    .dmp_data   (dmp_data),
    .dmp_credit (dmp_credit),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (4'd0),
    .scan_out   (scan_out)
  );

  longint unsigned cycle;
  int              errors;
  int              records;
  int unsigned     words_sent;
  bit              feed_on;

  always @(posedge clk)
    cycle <= cycle + 1;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR at cycle %0d: %s", cycle, message);
  endfunction

  // sample broadcast, one word set every 20 cycles
  initial begin
    sb_valid = 1'b0;
    sb_band  = 2'd0;
    sb_data  = 64'd0;
    forever begin
      @(negedge clk);
      if (feed_on) begin
        for (int b = 0; b < 3; b++) begin
          sb_valid = 1'b1;
          sb_band  = b[1:0];
          sb_data  = {$urandom, $urandom};
          @(negedge clk);
        end
        words_sent++;
        sb_valid = 1'b0;
        repeat (16) @(negedge clk);
      end
    end
  end

  // slot write bus
  typedef struct {
    bit          update;
    bit          last;
    logic [6:0]  slot;
    logic [3:0]  part;
    logic [63:0] data;
  } sw_word_t;

  sw_word_t sw_queue[$];

  task automatic send_word(bit update, bit last, int slot, int part, logic [63:0] data);
    sw_word_t w;
    w.update = update;
    w.last   = last;
    w.slot   = slot[6:0];
    w.part   = part[3:0];
    w.data   = data;
    sw_queue.push_back(w);
  endtask

  initial begin
    sw_valid  = 1'b0;
    sw_update = 1'b0;
    sw_last   = 1'b0;
    sw_slot   = 7'd0;
    sw_part   = 4'd0;
    sw_data   = 64'd0;
    forever begin
      @(negedge clk);
      if (sw_queue.size() > 0) begin
        sw_word_t w;
        w         = sw_queue.pop_front();
        sw_valid  = 1'b1;
        sw_update = w.update;
        sw_last   = w.last;
        sw_slot   = w.slot;
        sw_part   = w.part;
        sw_data   = w.data;
      end else begin
        sw_valid = 1'b0;
      end
    end
  end

  // credits returned after a short random delay
  longint unsigned credit_due[$];

  initial begin
    dmp_credit = 1'b0;
    forever begin
      @(negedge clk);
      dmp_credit = 1'b0;
      if (credit_due.size() > 0 && credit_due[0] <= cycle) begin
        void'(credit_due.pop_front());
        dmp_credit = 1'b1;
      end
    end
  end

  // slot model: parts as configured and the next integration's first sample
  logic [63:0] part [0:127][0:8];
  int unsigned next_index [0:127];
  int          dumps [0:127];
  bit          used [0:127];
  longint unsigned update_due [0:127];

  task automatic configure(int slot, int unsigned index, int unsigned length);
    logic [9:0] g2_start;
    g2_start = 10'($urandom);
    part[slot][0] = 64'd0;
    part[slot][1] = 64'd0;
    part[slot][2] = 64'd0;
    part[slot][3] = 64'd0;
    part[slot][4] = {$urandom, $urandom};
    part[slot][5] = {index[29:0], 4'b0000, 10'd0, g2_start, 10'h3ff};
    part[slot][6] = {2'b00, 30'($urandom_range(0, 32'h0400_0000)), $urandom};
    part[slot][7] = {$urandom, $urandom};
    part[slot][8] = {4'd0, length[15:0], 4'd2, 4'd3, 4'd1, 4'd2, g2_start, 2'($urandom_range(0, 1)), 8'd102, 8'd26};
    for (int k = 0; k < 9; k++)
      send_word(0, k == 8, slot, k, part[slot][k]);
    send_word(0, 1, slot, 9, 64'd1);
    next_index[slot] = index;
    used[slot]       = 1;
  endtask

  // check each record's header and the fields that follow from the configuration alone
  logic [63:0] rec [0:9];
  int          fill;

  always @(posedge clk) begin
    if (rst_n && dmp_valid) begin
      credit_due.push_back(cycle + 1 + $urandom_range(0, 6));
      if (fill < 10)
        rec[fill] = dmp_data;
      if (dmp_last !== (fill == 9))
        fail($sformatf("dmp_last %0b on word %0d", dmp_last, fill));
      fill++;
      if (dmp_last) begin
        if (fill == 10)
          check_record();
        fill = 0;
      end
    end
  end

  task automatic check_record();
    int           slot;
    int unsigned  length;
    int unsigned  end_index;
    logic [255:0] acc;
    logic [31:0]  theta;
    logic [31:0]  phi;

    records++;
    slot = rec[0][36:30];
    if (!used[slot]) begin
      fail($sformatf("record of unused slot %0d", slot));
      return;
    end
    length    = part[slot][8][59:44];
    end_index = (next_index[slot] + length) & 32'h3fff_ffff;
    acc       = {rec[4], rec[3], rec[2], rec[1]};
    theta     = part[slot][4][31:0] + length * part[slot][6][31:0];
    phi       = part[slot][4][63:32] + length * part[slot][6][63:32];

    if (rec[0][63:60] !== 4'd1 || rec[0][59:37] !== 23'd0)
      fail($sformatf("slot %0d header %h", slot, rec[0]));
    if (rec[0][29:0] !== end_index[29:0])
      fail($sformatf("slot %0d sample index %0d, expected %0d", slot, rec[0][29:0], end_index));
    if (acc[255:226] !== {29'd0, 1'b0} || acc[225:210] !== length[15:0])
      fail($sformatf("slot %0d count or flags %h", slot, acc[255:210]));
    if (acc[209:0] === 210'd0)
      fail($sformatf("slot %0d accumulators all zero", slot));
    for (int k = 6; k <= 8; k++)
      if (rec[k - 1] !== part[slot][k])
        fail($sformatf("slot %0d part %0d %h, expected %h", slot, k, rec[k - 1], part[slot][k]));
    if (rec[8] !== {phi, theta})
      fail($sformatf("slot %0d phases %h, expected %h", slot, rec[8], {phi, theta}));
    if (rec[9][63:34] !== end_index[29:0])
      fail($sformatf("slot %0d part 5 %h", slot, rec[9]));

    part[slot][4]    = rec[8];
    part[slot][5]    = rec[9];
    next_index[slot] = end_index;
    dumps[slot]++;
    update_due[slot] = cycle + $urandom_range(10, 40);
  endtask

  // answer each record with an update record that keeps the rates
  initial begin
    forever begin
      @(negedge clk);
      for (int s = 0; s < 128; s++) begin
        if (update_due[s] != 0 && update_due[s] <= cycle) begin
          update_due[s] = 0;
          send_word(1, 0, s, 6, part[s][6]);
          send_word(1, 1, s, 7, part[s][7]);
        end
      end
    end
  end

  initial begin
    int seed;
    bit all;
    longint unsigned limit;

    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    $display("smoke test, LANES %0d", LANES);

    rst_n = 1'b0;
    repeat (16) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    send_word(0, 1, 0, 10, 64'd2);
    feed_on = 1;
    while (words_sent < 150)
      @(negedge clk);
    for (int k = 0; k < SLOTS; k++)
      configure(k * 16 + 3, words_sent * 16 - 2000 + 37 * k, (k % 3 == 0) ? 2048 : 1024 + 4 * k);

    limit = cycle + 80000;
    do begin
      @(negedge clk);
      all = 1;
      for (int k = 0; k < SLOTS; k++)
        if (dumps[k * 16 + 3] < 3)
          all = 0;
    end while (!all && cycle < limit);
    if (!all)
      fail("not every slot gave three records");

    repeat (100) @(negedge clk);
    $display("%0d records checked, %0d words broadcast, %0d cycles", records, words_sent, cycle);
    if (errors == 0 && records > 0)
      $display("PASS");
    else
      $display("FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #1000000;
    fail("watchdog");
    $display("FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
