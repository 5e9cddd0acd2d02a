// Write unit testbench

`timescale 1ns/1ps

module tb_write_unit;

  localparam int LANES = 2;
  localparam int SLOTS = 3;

  typedef enum int {IDLE, PENDING, DISCARD} update_state_t;

  logic              clk = 1'b0;
  logic              rst;
  logic              sw_valid;
  logic              sw_update;
  logic [6:0]        sw_slot;
  logic [3:0]        sw_part;
  logic [63:0]       sw_data;
  logic              restart;
  logic [LANES-1:0]  dump_offer;
  logic [LANES-1:0]  lane_held;
  logic [LANES*7-1:0] lane_slot;
  logic [LANES-1:0]  shadow_held;
  logic [LANES*7-1:0] shadow_slot;
  logic              wb_held;
  logic [6:0]        wb_slot;
  wire  [1:0]        band;
  wire  [127:0]      active;
  wire  [127:0]      idle;
  wire  [8:0]        store_we;
  wire  [6:0]        store_addr;
  wire  [63:0]       store_data;
  wire               read_block;
  wire  [8:0]        copy_we;
  wire  [63:0]       copy_data;
  wire               copy_touch;
  wire               copy_command;
  wire  [6:0]        copy_slot;
  wire  [LANES-1:0]  hit_lane;
  wire  [LANES-1:0]  hit_shadow;
  wire               hit_wb;

  always #0.5 clk = ~clk;

  corr_write_unit #(
    .LANES (LANES)
  ) dut (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .sw_valid      (sw_valid),
    .sw_update     (sw_update),
    .sw_slot       (sw_slot),
    .sw_part       (sw_part),
    .sw_data       (sw_data),
    .restart       (restart),
    .dump_offer    (dump_offer),
    .lane_held     (lane_held),
    .lane_slot     (lane_slot),
    .shadow_held   (shadow_held),
    .shadow_slot   (shadow_slot),
    .wb_held       (wb_held),
    .wb_slot       (wb_slot),
    .band          (band),
    .active        (active),
    .idle          (idle),
    .store_we      (store_we),
    .store_addr    (store_addr),
    .store_data    (store_data),
    .read_block    (read_block),
    .copy_we       (copy_we),
    .copy_data     (copy_data),
    .copy_touch    (copy_touch),
    .copy_command  (copy_command),
    .copy_slot     (copy_slot),
    .hit_lane      (hit_lane),
    .hit_shadow    (hit_shadow),
    .hit_wb        (hit_wb)
  );

  // reference model
  update_state_t state [0:127];
  bit            model_active [0:127];
  logic [1:0]    model_band;
  bit            band_known;
  bit [LANES-1:0] model_written;
  logic [8:0]    model_store_we;
  logic [6:0]    model_store_addr;
  logic [63:0]   model_store_data;

  int errors;
  int cycle;
  int covered [string];

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR at cycle %0d: %s", cycle, message);
  endfunction

  // drive one cycle of inputs, with a dump offered by lane 0 when hand is set
  task automatic drive(bit valid, bit update, int slot, int part, logic [63:0] data, bit marker, bit hand, int hand_slot);
    sw_valid   = valid;
    sw_update  = update;
    sw_slot    = slot[6:0];
    sw_part    = part[3:0];
    sw_data    = data;
    restart    = marker;
    dump_offer[0] = hand;
    if (hand)
      lane_slot[6:0] = hand_slot[6:0];
    @(negedge clk);
  endtask

  task automatic idle_cycle();
    drive(0, 0, 0, 0, 64'd0, 0, 0, 0);
  endtask

  task automatic update_record(int slot, bit hand, int hand_slot);
    drive(1, 1, slot, 6, {$urandom, $urandom}, 0, 0, 0);
    drive(1, 1, slot, 7, {$urandom, $urandom}, 0, hand, hand_slot);
  endtask

  // check the model against the unit, then step the model on the inputs of this cycle
  always @(posedge clk) begin
    bit          config_write;
    bit          command;
    bit          band_select;
    bit          update_write;
    bit          accept;
    bit          any_hit;
    bit          handed;
    logic [8:0]  parts;
    int          slot;

    cycle++;
    if (rst) begin
      foreach (state[i]) begin
        state[i]        = IDLE;
        model_active[i] = 0;
      end
      band_known     = 0;
      model_written  = '0;
      model_store_we = 9'd0;
    end else begin
      slot         = sw_slot;
      config_write = sw_valid && !sw_update && sw_part <= 8;
      command      = sw_valid && !sw_update && sw_part == 9;
      band_select  = sw_valid && !sw_update && sw_part == 10;
      update_write = sw_valid && sw_update && (sw_part == 6 || sw_part == 7);
      accept       = update_write && state[slot] == PENDING;
      parts        = (config_write || accept) ? (9'd1 << sw_part) : 9'd0;
      any_hit      = config_write || command;

      // registered state
      for (int i = 0; i < 128; i++) begin
        if (idle[i] !== (state[i] == IDLE))
          fail($sformatf("slot %0d idle %0b, model state %s", i, idle[i], state[i].name()));
        if (active[i] !== model_active[i])
          fail($sformatf("slot %0d active %0b, model %0b", i, active[i], model_active[i]));
      end
      if (band_known && band !== model_band)
        fail($sformatf("band %0d, model %0d", band, model_band));
      if (store_we !== model_store_we)
        fail($sformatf("store_we %b, model %b", store_we, model_store_we));
      if (model_store_we != 0 && (store_addr !== model_store_addr || store_data !== model_store_data))
        fail("store address or data");

      // outputs of this cycle
      if (copy_we !== (config_write ? parts : 9'd0))
        fail($sformatf("copy_we %b, model %b", copy_we, config_write ? parts : 9'd0));
      if (copy_touch !== (config_write || command) || copy_command !== command)
        fail("copy_touch or copy_command");
      if (read_block !== (config_write || command || update_write || restart))
        fail("read_block");
      for (int l = 0; l < LANES; l++) begin
        if (hit_lane[l] !== (any_hit && lane_held[l] && lane_slot[l*7 +: 7] == sw_slot))
          fail($sformatf("hit_lane[%0d]", l));
        if (hit_shadow[l] !== (any_hit && shadow_held[l] && shadow_slot[l*7 +: 7] == sw_slot))
          fail($sformatf("hit_shadow[%0d]", l));
      end
      if (hit_wb !== (any_hit && wb_held && wb_slot == sw_slot))
        fail("hit_wb");

      // coverage of the orders
      if (update_write && state[slot] == PENDING)
        covered["update to pending"]++;
      if (update_write && state[slot] == DISCARD)
        covered["update to discard"]++;
      if (update_write && state[slot] == IDLE)
        covered["update to idle"]++;
      handed = 0;
      for (int l = 0; l < LANES; l++)
        if (dump_offer[l] && lane_slot[l*7 +: 7] == sw_slot)
          handed = 1;
      if ((config_write || command) && state[slot] == PENDING && !handed)
        covered["write to pending"]++;
      if ((config_write || command) && state[slot] == DISCARD)
        covered["write to discard"]++;
      if ((config_write || command) && handed)
        covered["write in the handover cycle"]++;
      if (update_write && handed)
        covered["update in the handover cycle"]++;
      if (command && sw_data[0] && restart)
        covered["start with a restart marker"]++;
      if (dump_offer == '1 && lane_slot[6:0] != lane_slot[13:7])
        covered["two handovers in one cycle"]++;

      // update record, then handover, then configuration write or command
      if (update_write && sw_part == 7)
        state[slot] = IDLE;
      for (int l = 0; l < LANES; l++)
        if (dump_offer[l])
          state[lane_slot[l*7 +: 7]] = model_written[l] ? DISCARD : PENDING;
      for (int l = 0; l < LANES; l++)
        model_written[l] = (model_written[l] || (any_hit && lane_held[l] && lane_slot[l*7 +: 7] == sw_slot))
                           && lane_held[l] && !dump_offer[l];
      if ((config_write || command) && state[slot] == PENDING)
        state[slot] = DISCARD;

      if (command)
        model_active[slot] = sw_data[0];
      if (restart)
        foreach (model_active[i])
          model_active[i] = 0;
      if (band_select) begin
        model_band = sw_data[1:0];
        band_known = 1;
      end
      model_store_we = parts;
      if (parts != 0) begin
        model_store_addr = sw_slot;
        model_store_data = sw_data;
      end
    end
  end

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));

    rst         = 1'b1;
    dump_offer  = '0;
    lane_held   = '0;
    shadow_held = '0;
    wb_held     = 1'b0;
    lane_slot   = '0;
    shadow_slot = '0;
    wb_slot     = 7'd0;
    idle_cycle();
    idle_cycle();
    idle_cycle();
    rst = 1'b0;
    idle_cycle();

    // configuration write in the handover cycle, then the update is dropped
    drive(1, 0, 0, 3, 64'h1234, 0, 1, 0);
    update_record(0, 0, 0);
    // update after a handover is written
    drive(0, 0, 0, 0, 64'd0, 0, 1, 1);
    update_record(1, 0, 0);
    // update to an idle slot is dropped
    update_record(2, 0, 0);
    // command to a pending slot, then the update is dropped
    drive(0, 0, 0, 0, 64'd0, 0, 1, 2);
    drive(1, 0, 2, 9, 64'd1, 0, 0, 0);
    update_record(2, 0, 0);
    // update record closing in the handover cycle of the same slot is dropped, and the slot stays pending
    update_record(0, 1, 0);
    update_record(0, 0, 0);
    // restart marker with a start command
    drive(1, 0, 1, 9, 64'd1, 1, 0, 0);
    idle_cycle();

    // random traffic on a few slots
    for (int k = 0; k < 40000; k++) begin
      int kind;
      lane_held   = LANES'($urandom);
      shadow_held = LANES'($urandom);
      wb_held     = 1'($urandom);
      for (int l = 0; l < LANES; l++) begin
        lane_slot[l*7 +: 7]   = 7'($urandom_range(0, SLOTS));
        shadow_slot[l*7 +: 7] = 7'($urandom_range(0, SLOTS));
      end
      wb_slot = 7'($urandom_range(0, SLOTS));
      kind = $urandom_range(0, 9);
      // drive() sets lane 0's offer, so lane 1 offers at random here and holds until the next cycle
      dump_offer[1] = $urandom_range(0, 5) == 0;
      case (kind)
        0, 1, 2: drive(1, 0, $urandom_range(0, SLOTS - 1), $urandom_range(0, 8), {$urandom, $urandom},
                       $urandom_range(0, 40) == 0, $urandom_range(0, 3) == 0, $urandom_range(0, SLOTS - 1));
        3:       drive(1, 0, $urandom_range(0, SLOTS - 1), 9, {$urandom, $urandom}, $urandom_range(0, 10) == 0,
                       $urandom_range(0, 3) == 0, $urandom_range(0, SLOTS - 1));
        4:       drive(1, 0, $urandom_range(0, 127), $urandom_range(10, 15), {$urandom, $urandom}, 0,
                       $urandom_range(0, 3) == 0, $urandom_range(0, SLOTS - 1));
        5, 6:    update_record($urandom_range(0, SLOTS - 1), $urandom_range(0, 2) == 0, $urandom_range(0, SLOTS - 1));
        7:       drive(1, 1, $urandom_range(0, SLOTS - 1), $urandom_range(0, 15), {$urandom, $urandom}, 0,
                       $urandom_range(0, 3) == 0, $urandom_range(0, SLOTS - 1));
        default: drive(0, 0, 0, 0, 64'd0, $urandom_range(0, 60) == 0, $urandom_range(0, 1) == 0,
                       $urandom_range(0, SLOTS - 1));
      endcase
    end
    idle_cycle();

    foreach (covered[name])
      $display("  %0d x %s", covered[name], name);
    if (covered.size() != 9)
      fail($sformatf("only %0d of 9 orders met", covered.size()));
    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
