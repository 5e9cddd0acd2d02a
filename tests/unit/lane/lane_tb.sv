// Lane unit testbench
`timescale 1ns / 1ps

module lane_tb;

  localparam int MAX_VISITS = 4096;
  localparam int MAX_EXPECT = 1 << 17;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         start = 1'b0;
  logic [575:0] ctx = '0;
  logic         abort = 1'b0;
  logic         rd_gnt;
  logic         rd_valid = 1'b0;
  logic [63:0]  rd_data = '0;
  logic         done_ack = 1'b0;
  wire          idle;
  wire          rd_req;
  wire  [8:0]   rd_addr;
  wire          done;
  wire          dump;
  wire  [575:0] ctx_out;
  wire  [255:0] acc_out;

  corr_lane dut (
    .clk      (clk),
    .rst      (rst),
    .idle     (idle),
    .start    (start),
    .ctx      (ctx),
    .abort    (abort),
    .rd_req   (rd_req),
    .rd_addr  (rd_addr),
    .rd_gnt   (rd_gnt),
    .rd_valid (rd_valid),
    .rd_data  (rd_data),
    .done     (done),
    .done_ack (done_ack),
    .dump     (dump),
    .ctx_out  (ctx_out),
    .acc_out  (acc_out)
  );

  always #0.5 clk = ~clk;

  // Vectors from the model
  logic [63:0]  memory [0:511];
  logic [127:0] control [0:MAX_VISITS-1];
  logic [575:0] slot_context [0:MAX_VISITS-1];
  logic [835:0] expect_line [0:MAX_EXPECT-1];

  string vector_dir;
  int    seed;
  int    errors = 0;
  int    checked = 0;
  int    stall_total = 0;
  int    worst_overhead = 0;
  int    full_speed_visits = 0;

  // Buffer read port: random grants, data exactly two cycles after the grant
  int   grant_percent = 100;
  logic permit = 1'b1;
  logic granted_1 = 1'b0;
  logic [8:0] address_1;
  logic request_held = 1'b0;
  logic [8:0] address_held;

  assign rd_gnt = rd_req & permit;

  always @(posedge clk) begin
    permit <= ($urandom_range(99) < grant_percent);
    granted_1 <= rst ? 1'b0 : rd_gnt;
    address_1 <= rd_addr;
    rd_valid <= rst ? 1'b0 : granted_1;
    rd_data <= granted_1 ? memory[address_1] : {$urandom, $urandom};
  end

  // Check that a request is held until granted
  always @(posedge clk) begin
    if (!rst && request_held && !(rd_req && rd_addr == address_held)) begin
      $display("ERROR %0t: request for word %0d withdrawn before its grant", $time, address_held);
      errors++;
    end
    request_held <= !rst && rd_req && !rd_gnt;
    address_held <= rd_addr;
  end

  // Count cycles
  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  task automatic step(int count = 1);
    repeat (count) @(posedge clk);
    #0.1;
  endtask

  task automatic fail(string text);
    $display("ERROR %0t: %s", $time, text);
    errors++;
  endtask

  // Pulse abort at random while the lane is idle or holds a result, which must change nothing
  logic stray_abort = 1'b0;
  logic visit_abort = 1'b0;
  assign abort = stray_abort | visit_abort;

  task automatic check_result(int number, logic [127:0] word, logic [575:0] loaded, int abort_at);
    int base = int'(word[55:32]);
    int count = int'(word[31:20]);
    int first_k = int'(word[19:8]);
    logic [29:0] moved = ctx_out[383:354] - loaded[383:354];
    int k = int'(moved >> 2);
    logic [835:0] line;
    if (moved[1:0] != 2'b00 || k < first_k || k >= first_k + count) begin
      fail($sformatf("visit %0d: sample index moved by %0d, expected %0d to %0d cycles", number, moved,
                     first_k, first_k + count - 1));
      return;
    end
    if (word[1] && k > abort_at) begin
      fail($sformatf("visit %0d: %0d cycles issued, abort was raised %0d cycles after the start", number, k,
                     abort_at));
    end
    line = expect_line[base + k - first_k];
    if (ctx_out !== line[575:0]) begin
      for (int p = 0; p < 9; p++) begin
        if (ctx_out[64*p +: 64] !== line[64*p +: 64]) begin
          fail($sformatf("visit %0d after %0d cycles: ctx_out part %0d is %016h, expected %016h", number, k, p,
                         ctx_out[64*p +: 64], line[64*p +: 64]));
        end
      end
    end
    if (dump !== line[832]) begin
      fail($sformatf("visit %0d after %0d cycles: dump is %b, expected %b", number, k, dump, line[832]));
    end
    if (line[832] && acc_out !== line[831:576]) begin
      for (int p = 0; p < 4; p++) begin
        if (acc_out[64*p +: 64] !== line[576+64*p +: 64]) begin
          fail($sformatf("visit %0d: acc_out part %0d is %016h, expected %016h", number, p, acc_out[64*p +: 64],
                         line[576+64*p +: 64]));
        end
      end
    end
    checked++;
  endtask

  // Run one visit
  task automatic run_visit(int number, logic [127:0] word);
    int abort_at = int'(word[127:112]);
    int abort_length = int'(word[111:96]);
    int start_delay = int'(word[95:88]);
    int ack_delay = int'(word[87:80]);
    int reset_at = int'(word[71:56]);
    int cycles = int'(word[19:8]);
    int started;
    int waited;
    logic [575:0] loaded = slot_context[number];
    logic [575:0] held_ctx;
    logic held_dump;
    logic [255:0] held_acc;

    grant_percent = int'(word[79:72]);
    repeat (start_delay) begin
      stray_abort = ($urandom_range(9) == 0);
      step();
    end
    stray_abort = 1'b0;

    // Start while idle, then scramble the context input
    if (idle !== 1'b1) fail($sformatf("visit %0d: lane not idle before the start", number));
    ctx = loaded;
    start = 1'b1;
    visit_abort = word[1] && abort_at == 0;
    started = cycle;
    step();
    start = 1'b0;
    ctx = {18{$urandom}};

    // Abort, reset or wait for the result
    waited = 1;
    while (done !== 1'b1 || word[2]) begin
      visit_abort = word[1] && waited >= abort_at && waited < abort_at + abort_length;
      if (word[2] && (waited == reset_at || done === 1'b1)) begin
        rst = 1'b1;
        step($urandom_range(1, 4));
        rst = 1'b0;
        visit_abort = 1'b0;
        if (idle !== 1'b1 || done !== 1'b0 || rd_req !== 1'b0) begin
          fail($sformatf("visit %0d: lane not idle after reset", number));
        end
        return;
      end
      if (idle !== 1'b0 && done !== 1'b1) fail($sformatf("visit %0d: lane idle during the visit", number));
      step();
      waited++;
      if (waited > 20000) begin
        fail($sformatf("visit %0d: no result after %0d cycles", number, waited));
        $display("LANE TEST FAIL");
        $finish;
      end
    end
    visit_abort = 1'b0;

    if (!word[1] && !word[2]) begin
      stall_total += waited - cycles;
      if (grant_percent == 100) begin
        full_speed_visits++;
        if (waited - cycles > worst_overhead) worst_overhead = waited - cycles;
      end
    end
    check_result(number, word, loaded, abort_at);

    // Hold the result until acknowledged
    held_ctx = ctx_out;
    held_dump = dump;
    held_acc = acc_out;
    repeat (ack_delay) begin
      stray_abort = ($urandom_range(4) == 0);
      step();
      if (done !== 1'b1 || idle !== 1'b0 || ctx_out !== held_ctx || dump !== held_dump ||
          (held_dump && acc_out !== held_acc) || rd_req !== 1'b0) begin
        fail($sformatf("visit %0d: result not held until acknowledged", number));
      end
    end
    stray_abort = 1'b0;
    done_ack = 1'b1;
    step();
    done_ack = 1'b0;
    if (idle !== 1'b1 || done !== 1'b0) fail($sformatf("visit %0d: lane not idle after the acknowledge", number));
  endtask

  initial begin
    int number;
    if (!$value$plusargs("vectors=%s", vector_dir)) vector_dir = "build/unit/lane/vectors";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $readmemh({vector_dir, "/mem.hex"}, memory);
    $readmemh({vector_dir, "/control.hex"}, control);
    $readmemh({vector_dir, "/context.hex"}, slot_context);
    $readmemh({vector_dir, "/expect.hex"}, expect_line);
    if (control[0][0] !== 1'b1) begin
      $display("ERROR: no visits read from %s", vector_dir);
      $display("LANE TEST FAIL");
      $finish;
    end

    // Reset
    rst = 1'b1;
    step(16);
    rst = 1'b0;
    step();
    if (idle !== 1'b1 || done !== 1'b0 || rd_req !== 1'b0) fail("lane not idle after reset");

    number = 0;
    while (number < MAX_VISITS && control[number][0] === 1'b1) begin
      run_visit(number, control[number]);
      if (number % 100 == 99) $display("visit %0d: %0d results checked, %0d errors", number + 1, checked, errors);
      if (errors > 20) break;
      number++;
    end

    $display("%0d visits, %0d results checked, %0d stall cycles over all visits", number, checked, stall_total);
    $display("start to result at full grant rate: at most %0d cycles beyond the visit's cycles (%0d visits)",
             worst_overhead, full_speed_visits);
    if (worst_overhead > 8) fail("more than 8 cycles from start to result beyond the visit's cycles");
    if (errors == 0) $display("LANE TEST PASS");
    else $display("LANE TEST FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
