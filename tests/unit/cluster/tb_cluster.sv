// Cluster testbench

`timescale 1ns/1ps

module tb_cluster;
  import tb_pkg::*;

  parameter int LANES = 3;

  localparam int UPDATE_NORMAL  = 0;
  localparam int UPDATE_DISCARD = 1;
  localparam int UPDATE_ECHO    = 2;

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

  always @(posedge clk)
    cycle <= cycle + 1;

  // -------------------------------------------------------------------------
  // Sample broadcast

  int  set_period = 12;
  bit  feed_on;
  bit  restart_request;
  bit  restart_on_read;
  bit  restart_met_read;
  longint unsigned restart_deadline;
  int  own_band;
  int  restart_model;

  initial begin
    int gap;
    sb_valid = 1'b0;
    sb_band  = 2'd0;
    sb_data  = 64'd0;
    gap      = 0;
    forever begin
      @(negedge clk);
      sb_valid = 1'b0;
      if (restart_request && (!restart_on_read || dut.read_gnt || cycle > restart_deadline)) begin
        restart_met_read = dut.read_gnt;
        sb_valid        = 1'b1;
        sb_band         = 2'd3;
        sb_data         = 64'd0;
        restart_request = 0;
        epoch++;
        words_sent      = 0;
        restart_cycle   = cycle;
        restart_model++;
        gap             = set_period;
      end else if (feed_on && gap == 0) begin
        for (int b = 0; b < 3; b++) begin
          logic [63:0] word;
          word     = {$urandom, $urandom};
          sb_valid = 1'b1;
          sb_band  = b[1:0];
          sb_data  = word;
          if (b == own_band)
            band_words[word_key(epoch, words_sent)] = word;
          if (b == 2)
            words_sent++;
          else
            @(negedge clk);
        end
        gap = set_period - 3;
      end else if (gap > 0) begin
        gap--;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Slot write bus

  typedef struct {
    bit          update;
    bit          last;
    logic [6:0]  slot;
    logic [3:0]  part;
    logic [63:0] data;
  } sw_word_t;

  sw_word_t sw_queue[$];

  // Phase writes can be aimed at the cycles of a lane's handover and start, and at a shadow's fill.
  // The hit counters tell which of those cycles were met.
  bit              aim_writes;
  int              aim_follow = -1;
  bit              stop_armed;
  int              stop_when;
  bit              stop_pool [0:127];
  int              stopped_slot;
  int              stop_due_slot = -1;
  int              stop_offset [2:5] = '{3, 2, 4, 5};
  longint unsigned stop_due_cycle;

  // choose a slot of the pool to stop as it meets a read, a full shadow or a pick
  function automatic int aimed_stop();
    case (stop_when)
      0: if (dut.read_gnt && stop_pool[dut.read_slot])
           return dut.read_slot;
      1: for (int l = 0; l < LANES; l++)
           if (dut.u_swap.shadow_full[l] && stop_pool[dut.shadow_slot[l*7 +: 7]])
             return dut.shadow_slot[l*7 +: 7];
      default:
         if (stop_due_slot >= 0 && cycle >= stop_due_cycle)
           return stop_due_slot;
    endcase
    return -1;
  endfunction

  function automatic int aimed_slot();
    int choices[$];
    for (int l = 0; l < LANES; l++) begin
      int lane_slot;
      int shadow_slot;
      lane_slot   = dut.lane_slot[l*7 +: 7];
      shadow_slot = dut.shadow_slot[l*7 +: 7];
      // lands in the handover cycle, or holds the store port for the next write, which then lands on
      // the write-back copy while it waits
      if (dut.u_swap.ack_next[l] && slots[lane_slot].probe_theta) begin
        choices.push_back(lane_slot);
        choices.push_back(128 + lane_slot);
      end
      // lands on the write-back copy
      if (dut.lane_done_ack[l] && slots[lane_slot].probe_theta)
        choices.push_back(lane_slot);
      // lands in the start cycle
      if (dut.lane_done_ack[l] && dut.u_swap.startable[l] && slots[shadow_slot].probe_theta)
        choices.push_back(shadow_slot);
    end
    // lands while the shadow fills, or in the cycle of the read
    if (dut.read_gnt && slots[dut.read_slot].probe_theta)
      choices.push_back(dut.read_slot);
    if (dut.u_swap.pick_go && slots[dut.u_swap.pick_choice].probe_theta)
      choices.push_back(dut.u_swap.pick_choice);
    if (dut.u_swap.pick_new && slots[dut.read_slot].probe_theta)
      choices.push_back(dut.read_slot);
    // lands on a full shadow in the cycle that another shadow takes its read data
    for (int l = 0; l < LANES; l++)
      for (int m = 0; m < LANES; m++)
        if (l != m && dut.u_swap.fill_a[l] && dut.u_swap.shadow_full[m]
            && slots[dut.shadow_slot[m*7 +: 7]].probe_theta)
          choices.push_back(dut.shadow_slot[m*7 +: 7]);
    if (choices.size() == 0)
      return -1;
    return choices[$urandom_range(0, choices.size() - 1)];
  endfunction

  initial begin
    sw_valid  = 1'b0;
    sw_update = 1'b0;
    sw_last   = 1'b0;
    sw_slot   = 7'd0;
    sw_part   = 4'd0;
    sw_data   = 64'd0;
    forever begin
      int target;
      int stop_target;
      bit forced;
      @(negedge clk);
      target = aim_writes ? aimed_slot() : -1;
      forced = 0;
      if (aim_follow >= 0) begin
        target     = aim_follow;
        aim_follow = -1;
        forced     = 1;
      end else if (target >= 128) begin
        aim_follow = target - 128;
        target     = (aim_follow + 9) % 45;
        forced     = 1;
      end
      stop_target = stop_armed ? aimed_stop() : -1;
      if (stop_target >= 0) begin
        sw_valid  = 1'b1;
        sw_update = 1'b0;
        sw_last   = 1'b1;
        sw_slot   = 7'(stop_target);
        sw_part   = 4'd9;
        sw_data   = 64'd0;
        if (slots[stop_target].pending) begin
          slots[stop_target].pending = 0;
          slots[stop_target].discard = 1;
        end
        stop_pool[stop_target] = 0;
        stopped_slot  = stop_target;
        stop_armed    = 0;
        stop_due_slot = -1;
      end else if (target >= 0 && (forced || $urandom_range(0, 1) == 0)) begin
        logic [63:0] value;
        value       = slots[target].part[4];
        value[31:0] = $urandom;
        slots[target].part[4] = value;
        sw_valid  = 1'b1;
        sw_update = 1'b0;
        sw_last   = 1'b1;
        sw_slot   = target[6:0];
        sw_part   = 4'd4;
        sw_data   = value;
      end else if (sw_queue.size() > 0) begin
        sw_word_t w;
        w         = sw_queue.pop_front();
        // An update record makes its slot eligible, and a pick can follow three cycles after its
        // last word is decided. Aim the stop at the cycle of that pick, the one before or the two after.
        if (stop_armed && stop_when >= 2 && stop_due_slot < 0 && w.update && w.part == 7 && stop_pool[w.slot]) begin
          stop_due_slot  = w.slot;
          stop_due_cycle = cycle + stop_offset[stop_when];
        end
        sw_valid  = 1'b1;
        sw_update = w.update;
        sw_last   = w.last;
        sw_slot   = w.slot;
        sw_part   = w.part;
        sw_data   = w.data;
      end else begin
        sw_valid  = 1'b0;
        sw_update = 1'b0;
        sw_last   = 1'b0;
      end
    end
  end

  task automatic send_word(bit update, bit last, int slot, int part, logic [63:0] data);
    sw_word_t w;
    w.update = update;
    w.last   = last;
    w.slot   = slot[6:0];
    w.part   = part[3:0];
    w.data   = data;
    sw_queue.push_back(w);
  endtask

  // -------------------------------------------------------------------------
  // Dump credits

  int              credit_delay_max = 6;
  bit              credits_held;
  longint unsigned credit_due[$];
  longint unsigned credits_driven;
  longint unsigned words_received;

  initial begin
    dmp_credit = 1'b0;
    forever begin
      @(negedge clk);
      dmp_credit = 1'b0;
      if (!credits_held && credit_due.size() > 0 && credit_due[0] <= cycle) begin
        void'(credit_due.pop_front());
        dmp_credit = 1'b1;
        credits_driven++;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Slot model

  typedef struct {
    bit          used;
    bit          may_overrun;
    bit          probe_theta;
    int          update_mode;
    int unsigned ep;
    logic [63:0] part [0:8];
    int unsigned next_index;
    int          dumps;
    int          overruns;
    bit          pending;
    bit          discard;
  } slot_t;

  slot_t slots [0:127];

  typedef struct {
    longint unsigned due;
    int              slot;
    int              kind;
  } action_t;

  action_t actions[$];

  localparam int ACT_UPDATE       = 0;
  localparam int ACT_CONFIG_PART7 = 1;
  localparam int ACT_RESTART_SLOT = 2;
  localparam int ACT_UPDATE_BIG   = 3;

  int   engine_delay_min = 4;
  int   engine_delay_max = 40;
  int   records;

  task automatic configure(int slot, int unsigned index, int unsigned length, logic [31:0] omega, logic [31:0] rho,
                           int mode);
    logic [63:0] p [0:8];
    for (int k = 0; k < 4; k++)
      p[k] = 64'd0;
    p[4] = {$urandom, $urandom};
    p[5] = {index[29:0], 4'($urandom), 10'($urandom_range(0, 1022)), 20'($urandom)};
    p[6] = {2'b00, rho[29:0], omega};
    p[7] = {$urandom, $urandom};
    p[8] = {4'd0, length[15:0], 26'($urandom), 18'($urandom)};
    for (int k = 0; k < 9; k++) begin
      send_word(0, k == 8, slot, k, p[k]);
      slots[slot].part[k] = p[k];
    end
    slots[slot].used        = 1;
    slots[slot].update_mode = mode;
    slots[slot].ep          = epoch;
    slots[slot].next_index  = index;
    if (slots[slot].pending)
      slots[slot].discard = 1;
    slots[slot].pending = 0;
  endtask

  task automatic command(int slot, bit start);
    send_word(0, 1, slot, 9, {63'd0, start});
    if (slots[slot].pending) begin
      slots[slot].pending = 0;
      slots[slot].discard = 1;
    end
  endtask

  function automatic void sums(int slot, int unsigned first, int unsigned length, output int sum_i, output int sum_q,
                               output bit missing);
    sum_i   = 0;
    sum_q   = 0;
    missing = 0;
    for (int unsigned k = 0; k < length; k++) begin
      int unsigned x;
      int unsigned w;
      logic [63:0] word;
      logic [3:0]  nibble;
      x = (first + k) & 32'h3fff_ffff;
      w = x >> 4;
      if (!band_words.exists(word_key(slots[slot].ep, w))) begin
        missing = 1;
        return;
      end
      word   = band_words[word_key(slots[slot].ep, w)];
      nibble = word[(x & 15) * 4 +: 4];
      sum_i += sample_value(nibble[3:2]);
      sum_q += sample_value(nibble[1:0]);
    end
  endfunction

  // probe lane starts and handovers for slots whose phase is written while they run
  logic [31:0] theta_written [0:127];
  bit          theta_known [0:127];
  logic [31:0] theta_started [0:127];
  logic [31:0] theta_handed [0:127][$];
  int          hit_counts [0:8];
  int          store_checks;

  always @(posedge clk) begin
    if (dut.rst === 1'b0) begin
      for (int l = 0; l < LANES; l++) begin
        if (dut.u_swap.lane_start[l])
          theta_started[dut.u_swap.shadow_slot[l*7 +: 7]] = theta_written[dut.u_swap.shadow_slot[l*7 +: 7]];
        if (dut.u_write.copy_touch && dut.u_swap.lane_start[l] && dut.hit_shadow[l])
          hit_counts[0]++;
        if (dut.u_write.copy_touch && dut.hit_lane[l] && !dut.lane_done_ack[l])
          hit_counts[1]++;
        if (dut.u_write.copy_touch && dut.hit_lane[l] && dut.lane_done_ack[l])
          hit_counts[2]++;
        if (dut.u_write.copy_touch && dut.hit_shadow[l] && (dut.u_swap.fill_a[l] || dut.u_swap.fill_b[l]))
          hit_counts[3]++;
        if (dut.u_write.copy_touch && dut.hit_shadow[l] && dut.u_swap.shadow_full[l] && !dut.u_swap.lane_start[l])
          hit_counts[4]++;
      end
      if (dut.u_write.copy_touch && dut.hit_wb)
        hit_counts[5]++;
      if (dut.u_write.copy_touch && dut.hit_wb && !dut.wb_gnt)
        hit_counts[7]++;
      if (dut.u_swap.fill_conflict != 0)
        hit_counts[8]++;
      if (dut.u_write.copy_touch && dut.handover && dut.handover_slot == dut.sw_slot_q)
        hit_counts[6]++;
      if (dut.handover)
        theta_handed[dut.handover_slot].push_back(theta_started[dut.handover_slot]);

      // hold the store to the last phase written while no copy of the slot is out
      for (int s = 2; s < 45; s += 9) begin
        if (slots[s].probe_theta && theta_known[s] && !dut.u_swap.held_slots[s]
            && !(dut.store_we[4] && dut.store_addr == s)) begin
          store_checks++;
          if (dut.u_store.gen_part[4].u_sram.u_macro.mem[s][31:0] !== theta_written[s])
            fail($sformatf("slot %0d phase in the store %h, last written %h", s,
                           dut.u_store.gen_part[4].u_sram.u_macro.mem[s][31:0], theta_written[s]));
        end
      end
      if (dut.u_write.config_write && dut.sw_part_q == 4'd4) begin
        theta_written[dut.sw_slot_q] = dut.sw_data_q[31:0];
        theta_known[dut.sw_slot_q]   = 1;
      end
    end
  end

  // check every lane start, and that a hit lane stops its visit
  int stop_wait [0:LANES-1];

  always @(posedge clk) begin
    if (rst_n) begin
      for (int l = 0; l < LANES; l++) begin
        if (dut.u_swap.lane_start[l]) begin
          int slot;
          slot = dut.shadow_slot[l*7 +: 7];
          if (!dut.active[slot] || !dut.idle[slot])
            fail($sformatf("lane %0d started slot %0d, active %0b, idle %0b", l, slot, dut.active[slot], dut.idle[slot]));
        end
        if (dut.lane_done[l] || !dut.lane_held[l])
          stop_wait[l] = 0;
        else if (stop_wait[l] > 0) begin
          stop_wait[l]++;
          if (stop_wait[l] == 40)
            fail($sformatf("lane %0d kept running after a write to its slot", l));
        end
        if (stop_wait[l] == 0 && dut.u_write.copy_touch
            && ((dut.lane_held[l] && dut.lane_slot[l*7 +: 7] == dut.sw_slot_q)
                || (dut.u_swap.lane_start[l] && dut.shadow_slot[l*7 +: 7] == dut.sw_slot_q)))
          stop_wait[l] = 1;
      end
    end
  end

  // print swap events with +trace
  bit trace;

  always @(posedge clk) begin
    if (trace) begin
      for (int l = 0; l < LANES; l++) begin
        if (dut.u_swap.lane_start[l])
          $display("%0d: lane %0d starts slot %0d", cycle, l, dut.u_swap.shadow_slot[l*7 +: 7]);
        if (dut.lane_done_ack[l])
          $display("%0d: lane %0d hands over slot %0d dump %0b", cycle, l, dut.lane_slot[l*7 +: 7], dut.lane_dump[l]);
        if (dut.u_swap.drop_wait[l])
          $display("%0d: shadow %0d drops slot %0d", cycle, l, dut.u_swap.shadow_slot[l*7 +: 7]);
      end
      if (dut.read_gnt)
        $display("%0d: read slot %0d", cycle, dut.read_slot);
      if (dut.wb_gnt)
        $display("%0d: write-back slot %0d mask %b", cycle, dut.wb_slot, dut.u_swap.wb_mask);
    end
  end

  // -------------------------------------------------------------------------
  // Record checks

  task automatic check_record(logic [63:0] rec [0:9]);
    int          slot;
    int unsigned length;
    int unsigned end_index;
    logic [63:0] expect_part4;
    logic [63:0] expect_part5;
    logic [255:0] acc;
    bit          overrun;
    int          sum_i;
    int          sum_q;
    bit          missing;
    int          expect_count;

    records++;
    slot      = rec[0][36:30];
    overrun   = rec[0][44];
    acc       = {rec[4], rec[3], rec[2], rec[1]};
    if (!slots[slot].used) begin
      fail($sformatf("record of unused slot %0d", slot));
      return;
    end
    length    = slots[slot].part[8][59:44];
    end_index = (slots[slot].next_index + length) & 32'h3fff_ffff;

    // header
    if (rec[0][29:0] !== end_index[29:0])
      fail($sformatf("slot %0d record %0d sample index %0d, expected %0d", slot, slots[slot].dumps, rec[0][29:0],
                     end_index));
    if (rec[0][39:37] !== 3'd0 || rec[0][52:45] !== 8'd0 || rec[0][59:53] !== 7'd0 || rec[0][63:60] !== 4'd1)
      fail($sformatf("slot %0d header constant fields %h", slot, rec[0]));
    expect_count = restart_model;
    if (rec[0][43:40] !== 4'(expect_count)
        && !(cycle < restart_cycle + 400 && rec[0][43:40] === 4'(expect_count - 1)))
      fail($sformatf("slot %0d restart count %0d, expected %0d", slot, rec[0][43:40], expect_count));
    if (overrun && !slots[slot].may_overrun)
      fail($sformatf("slot %0d overrun flag set", slot));
    if (overrun)
      slots[slot].overruns++;
    if (acc[226] !== overrun)
      fail($sformatf("slot %0d overrun in header %0b and accumulators %0b", slot, overrun, acc[226]));

    // accumulators
    if (!overrun) begin
      sums(slot, slots[slot].next_index, length, sum_i, sum_q, missing);
      if (missing)
        fail($sformatf("slot %0d samples not in the model", slot));
      if (acc[20:0] !== sum_i[20:0] || acc[41:21] !== sum_q[20:0])
        fail($sformatf("slot %0d record %0d sums %0d %0d, expected %0d %0d", slot, slots[slot].dumps,
                       signed'(acc[20:0]), signed'(acc[41:21]), sum_i, sum_q));
    end
    if (acc[209:42] !== 168'd0 || acc[255:227] !== 29'd0)
      fail($sformatf("slot %0d accumulators not zero outside the sums", slot));
    if (acc[225:210] !== length[15:0])
      fail($sformatf("slot %0d count %0d, expected %0d", slot, acc[225:210], length));

    // configuration as used
    for (int k = 6; k <= 8; k++) begin
      if (rec[k - 1] !== slots[slot].part[k])
        fail($sformatf("slot %0d record %0d part %0d %h, expected %h", slot, slots[slot].dumps, k, rec[k - 1],
                       slots[slot].part[k]));
    end

    // phases and sample index after the integration
    expect_part4 = slots[slot].part[4];
    expect_part4[31:0]  = expect_part4[31:0] + length * slots[slot].part[6][31:0];
    expect_part4[63:32] = expect_part4[63:32] + length * slots[slot].part[6][63:32];
    if (slots[slot].probe_theta) begin
      if (theta_handed[slot].size() == 0)
        fail($sformatf("slot %0d record without a handover", slot));
      else
        expect_part4[31:0] = theta_handed[slot].pop_front();
    end
    expect_part5 = slots[slot].part[5];
    expect_part5[63:34] = end_index[29:0];
    if (rec[8] !== expect_part4)
      fail($sformatf("slot %0d record %0d part 4 %h, expected %h", slot, slots[slot].dumps, rec[8], expect_part4));
    if (rec[9] !== expect_part5)
      fail($sformatf("slot %0d record %0d part 5 %h, expected %h", slot, slots[slot].dumps, rec[9], expect_part5));

    // step the model
    slots[slot].part[4]    = expect_part4;
    slots[slot].part[5]    = expect_part5;
    slots[slot].next_index = end_index;
    slots[slot].dumps++;
    slots[slot].pending    = 1;
    slots[slot].discard    = 0;

    // plan the update engine's answer
    begin
      action_t a;
      a.due  = cycle + $urandom_range(engine_delay_min, engine_delay_max);
      a.slot = slot;
      a.kind = ACT_UPDATE;
      if (slots[slot].update_mode == UPDATE_DISCARD) begin
        case (slots[slot].dumps % 4)
          1: begin
            // configuration write to the pending slot, then the update
            configure_part7(slot);
            a.kind = ACT_UPDATE_BIG;
          end
          2: begin
            // update first, then a configuration write to the idle slot
            action_t b;
            b.due  = a.due + 8;
            b.slot = slot;
            b.kind = ACT_CONFIG_PART7;
            actions.push_back(b);
          end
          3: begin
            // start command to the already active, pending slot
            command(slot, 1);
            a.kind = ACT_UPDATE_BIG;
          end
          default: ;
        endcase
      end
      actions.push_back(a);
    end
  endtask

  task automatic configure_part7(int slot);
    logic [63:0] value;
    value = {$urandom, $urandom};
    send_word(0, 1, slot, 7, value);
    slots[slot].part[7] = value;
    if (slots[slot].pending) begin
      slots[slot].pending = 0;
      slots[slot].discard = 1;
    end
  endtask

  // send an update record, and follow it in the model only where the slot is pending
  task automatic send_update(int slot, bit big);
    logic [63:0] part6;
    logic [63:0] part7;
    part6 = slots[slot].part[6];
    part7 = slots[slot].part[7];
    if (slots[slot].update_mode == UPDATE_NORMAL || slots[slot].update_mode == UPDATE_DISCARD) begin
      part6[31:0]  = part6[31:0] + (big ? 32'h0100_0000 : 32'($urandom_range(0, 2000)) - 32'd1000);
      part6[63:62] = 2'b00;
      part6[61:32] = part6[61:32] + 30'($urandom_range(0, 200));
      part7        = {$urandom, $urandom};
    end
    send_word(1, 0, slot, 6, part6);
    send_word(1, 1, slot, 7, part7);
    if (slots[slot].pending) begin
      slots[slot].part[6] = part6;
      slots[slot].part[7] = part7;
    end
    slots[slot].pending = 0;
    slots[slot].discard = 0;
  endtask

  // run due engine actions
  initial begin
    forever begin
      @(negedge clk);
      for (int k = 0; k < actions.size(); k++) begin
        if (actions[k].due <= cycle) begin
          action_t a;
          a = actions[k];
          actions.delete(k);
          k--;
          case (a.kind)
            ACT_UPDATE:       send_update(a.slot, 0);
            ACT_UPDATE_BIG:   send_update(a.slot, 1);
            ACT_CONFIG_PART7: configure_part7(a.slot);
            default: ;
          endcase
        end
      end
    end
  end

  // collect dump words
  logic [63:0] record_words [0:9];
  int          record_fill;

  always @(posedge clk) begin
    if (rst_n && dmp_valid) begin
      words_received++;
      if (words_received > 4 + credits_driven)
        fail($sformatf("dump word %0d sent with only %0d credits returned", words_received, credits_driven));
      credit_due.push_back(cycle + 1 + $urandom_range(0, credit_delay_max));
      if (record_fill < 10)
        record_words[record_fill] = dmp_data;
      if (dmp_last !== (record_fill == 9))
        fail($sformatf("dmp_last %0b on word %0d", dmp_last, record_fill));
      record_fill++;
      if (dmp_last) begin
        if (record_fill == 10)
          check_record(record_words);
        record_fill = 0;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Helpers

  task automatic wait_cycles(int n);
    repeat (n) @(negedge clk);
  endtask

  task automatic wait_words(int unsigned n);
    while (words_sent < n)
      @(negedge clk);
  endtask

  task automatic wait_dumps(int slot_list[$], int n, int timeout);
    longint unsigned limit;
    bit all;
    limit = cycle + timeout;
    do begin
      @(negedge clk);
      all = 1;
      foreach (slot_list[k])
        if (slots[slot_list[k]].dumps < n)
          all = 0;
    end while (!all && cycle < limit);
    if (!all) begin
      foreach (slot_list[k])
        if (slots[slot_list[k]].dumps < n)
          fail($sformatf("slot %0d gave %0d records, expected %0d", slot_list[k], slots[slot_list[k]].dumps, n));
    end
  endtask

  task automatic wait_more_dumps(int slot_list[$], int n, int timeout);
    int target [0:127];
    longint unsigned limit;
    bit all;
    foreach (slot_list[k])
      target[slot_list[k]] = slots[slot_list[k]].dumps + n;
    limit = cycle + timeout;
    do begin
      @(negedge clk);
      all = 1;
      foreach (slot_list[k])
        if (slots[slot_list[k]].dumps < target[slot_list[k]])
          all = 0;
    end while (!all && cycle < limit);
    if (!all) begin
      foreach (slot_list[k])
        if (slots[slot_list[k]].dumps < target[slot_list[k]])
          fail($sformatf("slot %0d gave %0d records, expected %0d", slot_list[k], slots[slot_list[k]].dumps,
                         target[slot_list[k]]));
    end
  endtask

  task automatic select_band(int band);
    send_word(0, 1, 0, 10, {62'd0, band[1:0]});
    own_band = band;
    // The band has no reset value, so let the select land before any word is sent.
    wait_cycles(4);
  endtask

  task automatic reset_cluster();
    rst_n = 1'b0;
    wait_cycles(16);
    rst_n = 1'b1;
    wait_cycles(2);
  endtask

  // -------------------------------------------------------------------------
  // Tests

  // several slots with different lengths and offsets, updates changing the rates
  task automatic test_basic();
    int list[$];
    select_band(1);
    wait_cycles(4);
    feed_on = 1;
    wait_words(120);
    configure(3, 0, 1024, 32'h0123_4567, 32'h0010_0000, UPDATE_NORMAL);
    configure(17, 5, 1028, 32'hfedc_ba98, 32'h0020_0000, UPDATE_NORMAL);
    configure(40, 333, 2048, 32'h1111_1111, 32'h0000_0001, UPDATE_NORMAL);
    configure(64, 1000, 1100, 32'h7fff_ffff, 32'h3fff_ffff, UPDATE_NORMAL);
    configure(101, 1500, 1024, 32'h0, 32'h0, UPDATE_NORMAL);
    configure(127, words_sent * 16 + 2002, 1200, 32'h8000_0001, 32'h0001_0000, UPDATE_NORMAL);
    foreach (slots[s])
      if (slots[s].used)
        command(s, 1);
    list = '{3, 17, 40, 64, 101, 127};
    wait_dumps(list, 4, 60000);
  endtask

  // phase writes to running slots in every cycle of their swaps
  task automatic test_running_write();
    int list[$];
    // Writes cut many visits short, so the feed is slow enough for two lanes to keep up.
    select_band(2);
    set_period = 20;
    feed_on = 1;
    wait_words(80);
    for (int s = 0; s < 5; s++) begin
      configure(s * 9 + 2, 16 * s + 4 * s, 1024, 32'h0, 32'h0, UPDATE_ECHO);
      slots[s * 9 + 2].probe_theta = 1;
    end
    configure(90, 100, 2048, 32'h0300_0000, 32'h0001_0000, UPDATE_NORMAL);
    foreach (slots[s])
      if (slots[s].used)
        command(s, 1);
    aim_writes = 1;
    for (int k = 0; k < 400; k++) begin
      int s;
      logic [63:0] value;
      wait_cycles($urandom_range(5, 60));
      s = $urandom_range(0, 4) * 9 + 2;
      value = slots[s].part[4];
      value[31:0] = $urandom;
      send_word(0, 1, s, 4, value);
      slots[s].part[4] = value;
      if (slots[s].pending) begin
        slots[s].pending = 0;
        slots[s].discard = 1;
      end
    end
    aim_writes = 0;
    list = '{2, 11, 20, 29, 38, 90};
    wait_more_dumps(list, 2, 40000);
    $display("write hits: start %0d, lane %0d, lane at handover %0d, shadow filling %0d, shadow full %0d, write-back %0d (waiting %0d), handover cycle %0d, fill conflict %0d",
             hit_counts[0], hit_counts[1], hit_counts[2], hit_counts[3], hit_counts[4], hit_counts[5], hit_counts[7],
             hit_counts[6], hit_counts[8]);
    $display("%0d store checks", store_checks);
    for (int k = 0; k < 9; k++)
      if (hit_counts[k] == 0)
        fail($sformatf("write hit case %0d never met", k));
  endtask

  // configuration writes and commands to pending slots, and an update to an idle slot
  task automatic test_discard();
    int list[$];
    logic [63:0] stray6;
    select_band(0);
    feed_on = 1;
    wait_words(100);
    configure(5, 40, 1024, 32'h0400_0000, 32'h0000_1000, UPDATE_DISCARD);
    configure(6, 41, 1024, 32'h0500_0000, 32'h0000_2000, UPDATE_DISCARD);
    configure(77, 60, 1024, 32'h0600_0000, 32'h0000_3000, UPDATE_NORMAL);
    command(5, 1);
    command(6, 1);
    // slot 77 stays stopped and idle, so this update must be dropped
    stray6 = {$urandom, $urandom};
    send_word(1, 0, 77, 6, stray6);
    send_word(1, 1, 77, 7, ~stray6);
    list = '{5, 6};
    wait_dumps(list, 9, 60000);

    // stop a running slot, then start it again from a new sample
    // stop it while its shadow fills
    slots[5].update_mode = UPDATE_NORMAL;
    stop_pool[5] = 1;
    stop_when    = 0;
    stop_armed   = 1;
    begin
      longint unsigned limit;
      limit = cycle + 3000;
      while (stop_armed && cycle < limit)
        @(negedge clk);
      if (stop_armed) begin
        fail("slot 5 was not read within 3000 cycles");
        stop_armed = 0;
        command(5, 0);
      end
    end
    wait_cycles(1500);
    begin
      int dumps_then;
      dumps_then = slots[5].dumps;
      wait_cycles(3000);
      if (slots[5].dumps != dumps_then)
        fail("stopped slot 5 kept dumping");
    end
    configure(5, words_sent * 16 - 500, 1024, 32'h0400_0000, 32'h0000_1000, UPDATE_NORMAL);
    slots[77].next_index = words_sent * 16 - 700;
    send_word(0, 1, 77, 5, {30'(slots[77].next_index), slots[77].part[5][33:0]});
    slots[77].part[5][63:34] = slots[77].next_index[29:0];
    command(5, 1);
    command(77, 1);
    list = '{5, 6, 77};
    wait_more_dumps(list, 3, 60000);
  endtask

  // restart marker in mid traffic, then the slots started again
  task automatic test_restart();
    int list[$];
    select_band(1);
    feed_on = 1;
    wait_words(60);
    for (int s = 0; s < 6; s++)
      configure(s * 20 + 1, 100 * s, 1024 + 4 * s, 32'(s) << 26, 32'h0002_0000, UPDATE_NORMAL);
    foreach (slots[s])
      if (slots[s].used)
        command(s, 1);
    list = '{1, 21, 41, 61, 81, 101};
    wait_dumps(list, 3, 60000);
    // send the marker while a shadow fills
    restart_on_read  = 1;
    restart_deadline = cycle + 3000;
    restart_request  = 1;
    while (restart_request)
      @(negedge clk);
    if (!restart_met_read)
      fail("restart marker did not meet a filling shadow");
    wait_cycles(600);
    begin
      int total;
      total = records;
      wait_cycles(3000);
      if (records != total)
        fail("records after the restart marker with every slot stopped");
    end
    wait_words(40);
    foreach (list[k]) begin
      int s;
      s = list[k];
      for (int p = 0; p < 4; p++) begin
        send_word(0, 0, s, p, 64'd0);
        slots[s].part[p] = 64'd0;
      end
      slots[s].part[4] = {$urandom, $urandom};
      send_word(0, 0, s, 4, slots[s].part[4]);
      slots[s].part[5][63:34] = 30'(16 * k + 3 * k);
      send_word(0, 1, s, 5, slots[s].part[5]);
      slots[s].next_index = 16 * k + 3 * k;
      slots[s].ep         = epoch;
      command(s, 1);
    end
    wait_more_dumps(list, 3, 60000);
  endtask

  // credits withheld long enough to fill the queue and hold the lanes
  task automatic test_credits();
    int list[$];
    select_band(0);
    feed_on = 1;
    wait_words(80);
    // Lanes held by a full queue fall behind the buffer, so the flag is allowed here.
    for (int s = 0; s < 8; s++) begin
      configure(s * 16, 32 * s, 1024, $urandom, 32'h0000_4000, UPDATE_NORMAL);
      slots[s * 16].may_overrun = 1;
    end
    foreach (slots[s])
      if (slots[s].used)
        command(s, 1);
    for (int k = 0; k < 4; k++) begin
      wait_cycles(1500);
      credits_held = 1;
      wait_cycles(2500);
      credits_held = 0;
    end
    list = '{0, 16, 32, 48, 64, 80, 96, 112};
    wait_dumps(list, 6, 80000);
    begin
      int flagged;
      flagged = 0;
      foreach (list[k])
        flagged += slots[list[k]].overruns;
      $display("%0d records flagged with overrun", flagged);
    end
  endtask

  // stop commands that meet a pick, a read or a full shadow of a slot that is ready to run
  task automatic test_stop();
    int list[$];
    int stops_aimed [0:5];
    select_band(0);
    feed_on = 1;
    set_period = 6;
    wait_words(300);
    list = '{12, 13, 14, 15, 16, 17, 18, 19, 20};
    foreach (list[k]) begin
      configure(list[k], words_sent * 16 - 3000 + 7 * k, 1024, $urandom, 32'h0000_0100, UPDATE_NORMAL);
      slots[list[k]].may_overrun = 1;
      slots[list[k]].update_mode = UPDATE_NORMAL;
      stop_pool[list[k]] = 1;
      command(list[k], 1);
    end
    wait_dumps(list, 2, 20000);
    for (int k = 0; k < list.size(); k++) begin
      longint unsigned limit;
      int              dumps_then;
      stop_when  = (k < 2) ? k : 2 + (k - 2) % 4;
      stop_armed = 1;
      limit = cycle + 3000;
      while (stop_armed && cycle < limit)
        @(negedge clk);
      // A read or a full shadow must come, while a pick aimed at is only likely.
      if (stop_armed) begin
        if (stop_when < 2)
          fail($sformatf("no slot was read or loaded within 3000 cycles"));
        stop_armed = 0;
        foreach (list[m])
          if (stop_pool[list[m]])
            stopped_slot = list[m];
        stop_pool[stopped_slot] = 0;
        command(stopped_slot, 0);
      end else begin
        stops_aimed[stop_when]++;
      end
      wait_cycles(400);
      dumps_then = slots[stopped_slot].dumps;
      wait_cycles(1000);
      if (slots[stopped_slot].dumps != dumps_then)
        fail($sformatf("stopped slot %0d kept dumping", stopped_slot));
    end
    $display("stops met: %0d reads, %0d full shadows, %0d in the cycle of a pick, %0d in the cycle before, %0d and %0d after",
             stops_aimed[0], stops_aimed[1], stops_aimed[2], stops_aimed[3], stops_aimed[4], stops_aimed[5]);
    foreach (list[k]) begin
      configure(list[k], words_sent * 16 - 1000 - 3 * k, 1024, $urandom, 32'h0000_0200, UPDATE_NORMAL);
      command(list[k], 1);
    end
    wait_more_dumps(list, 2, 20000);
  endtask

  // a slot started far behind the write point
  task automatic test_overrun();
    int list[$];
    select_band(2);
    feed_on = 1;
    set_period = 6;
    wait_words(520);
    configure(9, words_sent * 16 - 7600, 2048, 32'h0, 32'h0, UPDATE_NORMAL);
    slots[9].may_overrun = 1;
    configure(10, words_sent * 16 - 300, 1024, 32'h0, 32'h0, UPDATE_NORMAL);
    command(9, 1);
    command(10, 1);
    list = '{9, 10};
    wait_dumps(list, 4, 60000);
    if (slots[9].overruns == 0)
      fail("no overrun flag on the slot started behind the buffer");
  endtask

  // -------------------------------------------------------------------------

  initial begin
    string test;
    int    seed;
    int    timeout_cycles;

    if (!$value$plusargs("test=%s", test))
      test = "basic";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    trace = $test$plusargs("trace");
    if (!$value$plusargs("stall=%d", stall_percent))
      stall_percent = 10;

    rst_n = 1'b0;
    reset_cluster();
    $display("test %s, LANES %0d", test, LANES);

    case (test)
      "basic":         test_basic();
      "running_write": test_running_write();
      "discard":       test_discard();
      "restart":       test_restart();
      "credits":       test_credits();
      "overrun":       test_overrun();
      "stop":          test_stop();
      default:         fail($sformatf("unknown test %s", test));
    endcase

    wait_cycles(200);
    $display("%0d records checked, %0d cycles", records, cycle);
    if (errors == 0 && records > 0)
      $display("PASS");
    else
      $display("FAIL (%0d errors)", errors);
    $finish;
  end

  // watchdog
  initial begin
    #2000000;
    fail("watchdog");
    $display("FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
