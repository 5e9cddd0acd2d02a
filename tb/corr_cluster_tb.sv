// corr_cluster testbench

`timescale 1ns/1ps

module corr_cluster_tb;

`include "corr_tb_common.svh"

  localparam int WAIT_LIMIT = 400000;
  localparam longint RUN_LIMIT = 2000000;

  real period_ns;

  // Ports
  logic clk;
  logic rst_n;
  logic sb_valid;
  logic [1:0] sb_band;
  logic [63:0] sb_data;
  logic sw_valid;
  logic sw_update;
  logic sw_last;
  logic [6:0] sw_slot;
  logic [3:0] sw_part;
  logic [63:0] sw_data;
  logic dmp_valid;
  logic dmp_last;
  logic [63:0] dmp_data;
  logic dmp_credit;
  logic scan_en;
  logic test_mode;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  corr_cluster dut (
    .clk(clk),
    .rst_n(rst_n),
    .sb_valid(sb_valid),
    .sb_band(sb_band),
    .sb_data(sb_data),
    .sw_valid(sw_valid),
    .sw_update(sw_update),
    .sw_last(sw_last),
    .sw_slot(sw_slot),
    .sw_part(sw_part),
    .sw_data(sw_data),
    .dmp_valid(dmp_valid),
    .dmp_last(dmp_last),
    .dmp_data(dmp_data),
    .dmp_credit(dmp_credit),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.9259;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // Sample broadcast: word sets and restart markers in script order
  typedef struct {
    bit marker;
    bit constant;
    logic [11:0] value;
    longint position;
    int words;
    int pace;
    longint due;
  } feed_t;

  feed_t feed_queue[$];
  bit feed_busy;
  longint words_fed;
  longint fed_cycle [0:8191];

  function automatic logic [63:0] pack_band(longint position, int band, bit constant, logic [11:0] value);
    logic [63:0] word;
    logic [11:0] smp;
    for (int k = 0; k < 16; k++) begin
      smp = constant ? value : samples[(position + k) % STREAM_LENGTH];
      word[4 * k +: 4] = smp[4 * band +: 4];
    end
    return word;
  endfunction

  initial begin
    feed_t f;
    sb_valid = 1'b0;
    sb_band = 2'd0;
    sb_data = 64'd0;
    feed_busy = 0;
    words_fed = 0;
    forever begin
      @(posedge clk);
      if (feed_queue.size() == 0 || !rst_n) begin
        feed_busy = 0;
        continue;
      end
      feed_busy = 1;

      // Hold a timed marker until its cycle, and fail if the broadcast was busy then
      if (feed_queue[0].due > 0 && longint'(cycle) < feed_queue[0].due) continue;
      f = feed_queue.pop_front();
      if (f.due > 0 && longint'(cycle) != f.due)
        fail($sformatf("timed restart marker went out %0d cycles late", longint'(cycle) - f.due));
      if (f.marker) begin
        sb_valid <= 1'b1;
        sb_band <= 2'd3;
        sb_data <= 64'd0;
        @(posedge clk);
        sb_valid <= 1'b0;
        sb_band <= 2'd0;
        words_fed = 0;
        epoch_ended[epoch] = 1;
        epoch++;
        if (epoch >= EPOCHS) fail("more restarts than the bench's table of epochs holds");
        epoch_p0[epoch] = 0;
        epoch_p0_known[epoch] = 1;
        epoch_rc[epoch] = (epoch_rc[epoch - 1] + 1) % 16;
        epoch_rc_known[epoch] = 1;
        $display("%0.1f ns: restart marker, epoch %0d", $realtime, epoch);
        continue;
      end
      for (int w = 0; w < f.words && rst_n; w++) begin
        for (int band = 0; band < 3; band++) begin
          sb_valid <= 1'b1;
          sb_band <= band[1:0];
          sb_data <= pack_band(f.position + 16 * w, band, f.constant, f.value);
          @(posedge clk);
        end
        sb_valid <= 1'b0;
        words_fed++;
        if (words_fed < 8192) fed_cycle[words_fed] = longint'(cycle);
        repeat (f.pace - 3) @(posedge clk);
      end
      sb_valid <= 1'b0;
    end
  end

  // Slot write port: one word per cycle, an update's two words back to back
  typedef struct {
    bit update;
    bit last;
    logic [6:0] slot;
    logic [3:0] part;
    logic [63:0] data;
    bit race_write;
    int gap;
    longint due;
  } write_t;

  write_t write_queue[$];
  write_t update_queue[$];
  longint last_drive_cycle;
  longint timed_base;

  // A write with a gap goes exactly that many cycles after the word before it, and one with a due
  // cycle goes in that cycle; either fails if the port is busy then, so that sweeps stay exact.
  function automatic bit write_due(write_t w);
    longint due;
    due = (w.gap > 0) ? last_drive_cycle + longint'(w.gap) : w.due;
    if (due <= 0 || longint'(cycle) >= due) begin
      if (due > 0 && longint'(cycle) != due)
        fail($sformatf("timed write to slot %0d part %0d went out %0d cycles late", w.slot, w.part,
                       longint'(cycle) - due));
      return 1;
    end
    return 0;
  endfunction

  initial begin
    write_t w;
    sw_valid = 1'b0;
    sw_update = 1'b0;
    sw_last = 1'b0;
    sw_slot = 7'd0;
    sw_part = 4'd0;
    sw_data = 64'd0;
    last_drive_cycle = 0;
    forever begin
      @(posedge clk);
      sw_valid <= 1'b0;
      sw_update <= 1'b0;
      sw_last <= 1'b0;
      if (!rst_n) begin
        write_queue.delete();
        update_queue.delete();
        continue;
      end
      if (update_queue.size() >= 2) begin
        w = update_queue.pop_front();
      end else if (write_queue.size() > 0 && write_due(write_queue[0])) begin
        w = write_queue.pop_front();
      end else begin
        continue;
      end
      last_drive_cycle = longint'(cycle);
      sw_valid <= 1'b1;
      sw_update <= w.update;
      sw_last <= w.last;
      sw_slot <= w.slot;
      sw_part <= w.part;
      sw_data <= w.data;
      if (w.race_write) last_write_ns[int'(w.slot)] = $realtime;
      if (verbose && w.race_write) $display("%0.1f ns: racing write to slot %0d part %0d", $realtime, w.slot, w.part);
      if (w.update) begin
        w = update_queue.pop_front();
        @(posedge clk);
        sw_valid <= 1'b1;
        sw_update <= w.update;
        sw_last <= w.last;
        sw_slot <= w.slot;
        sw_part <= w.part;
        sw_data <= w.data;
        last_drive_cycle = longint'(cycle);
      end
    end
  end

  function automatic void queue_write(int slot, int part, logic [63:0] data, bit update, bit last, bit race_write,
                                      int gap = 0, longint due = 0);
    write_t w;
    w.update = update;
    w.last = last;
    w.slot = slot[6:0];
    w.part = part[3:0];
    w.data = data;
    w.race_write = race_write;
    w.gap = gap;
    w.due = due;
    if (update) update_queue.push_back(w);
    else write_queue.push_back(w);
  endfunction

  // Updates for each dump, as the engine would send them
  localparam int UPDATE_AUTO = 0;
  localparam int UPDATE_HOLD = 1;
  int update_mode [0:127];
  int update_delay [0:127];
  bit update_held [0:127];
  logic [63:0] held_part6 [0:127];
  logic [63:0] held_part7 [0:127];
  longint pending_due[$];
  int pending_slot[$];
  logic [63:0] pending_part6[$];
  logic [63:0] pending_part7[$];

  function automatic void schedule_update(int slot, logic [63:0] part6, logic [63:0] part7);
    int delay;
    if (update_mode[slot] == UPDATE_HOLD) begin
      if (update_held[slot]) fail($sformatf("slot %0d dumped again while its update was held", slot));
      update_held[slot] = 1;
      held_part6[slot] = part6;
      held_part7[slot] = part7;
      return;
    end
    delay = (update_delay[slot] > 0) ? update_delay[slot] : 1 + $urandom_range(30);
    pending_due.push_back(longint'(cycle) + delay);
    pending_slot.push_back(slot);
    pending_part6.push_back(part6);
    pending_part7.push_back(part7);
  endfunction

  function automatic void send_update(int slot, logic [63:0] part6, logic [63:0] part7);
    queue_write(slot, 6, part6, 1, 0, 0);
    queue_write(slot, 7, part7, 1, 1, 0);
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      pending_due.delete();
      pending_slot.delete();
      pending_part6.delete();
      pending_part7.delete();
    end else begin
      for (int i = 0; i < pending_due.size(); i++) begin
        if (pending_due[i] <= longint'(cycle)) begin
          send_update(pending_slot[i], pending_part6[i], pending_part7[i]);
          pending_due.delete(i);
          pending_slot.delete(i);
          pending_part6.delete(i);
          pending_part7.delete(i);
          break;
        end
      end
    end
  end

  // Dump port: credits and records
  int credits_held;
  int credit_single;
  bit credit_withhold;
  int credit_delay;
  longint credit_returns[$];
  longint words_seen;
  int headers_seen [0:127];
  logic [63:0] record_words [10];
  int record_count;
  real record_header_ns;

  longint credit_due;
  int credit_fill_to;

  always @(posedge clk) begin
    dmp_credit <= 1'b0;
    if (!rst_n) begin
      credits_held = 4;
      credit_returns.delete();
      record_count = 0;
    end else begin
      if (credit_due > 0 && longint'(cycle) >= credit_due) begin
        // One withheld credit in an exact cycle
        if (longint'(cycle) != credit_due || credit_returns.size() == 0)
          fail("timed dump credit not given in its cycle");
        if (credit_returns.size() > 0) begin
          void'(credit_returns.pop_front());
          dmp_credit <= 1'b1;
          credits_held++;
        end
        credit_due = 0;
      end else if (credit_fill_to > 0) begin
        // Let the record in progress out up to a number of words, one withheld credit at a time
        if (record_count > 0 && record_count + credits_held < credit_fill_to && credit_returns.size() > 0) begin
          void'(credit_returns.pop_front());
          dmp_credit <= 1'b1;
          credits_held++;
        end
      end else if (credit_single > 0) begin
        if (credit_returns.size() > 0) begin
          void'(credit_returns.pop_front());
          dmp_credit <= 1'b1;
          credits_held++;
        end else begin
          fail("no withheld credit to return");
        end
        credit_single--;
      end else if (!credit_withhold && credit_returns.size() > 0 && credit_returns[0] <= longint'(cycle)) begin
        void'(credit_returns.pop_front());
        dmp_credit <= 1'b1;
        credits_held++;
      end
      if (dmp_valid) begin
        if (credits_held <= 0) fail("dump word without a credit");
        credits_held--;
        credit_returns.push_back(longint'(cycle) + credit_delay);
        words_seen++;
        if (record_count == 0) begin
          record_header_ns = $realtime;
          headers_seen[int'(dmp_data[36:30])]++;
        end
        record_words[record_count] = dmp_data;
        record_count++;

        // Show where records pass a timed credit, to bracket the cycle of the next handover
        if (timed_base > 0 && longint'(cycle) + 40 >= timed_base && longint'(cycle) <= timed_base + 60 &&
            (record_count == 1 || record_count == 10))
          $display("%0.1f ns: dump %s of slot %0d at base %0d", $realtime, (record_count == 1) ? "header" : "last word",
                   record_words[0][36:30], longint'(cycle) - timed_base);
        if (dmp_last != (record_count == 10)) begin
          fail($sformatf("dmp_last is %0d on word %0d of a record", dmp_last, record_count));
          record_count = 0;
        end else if (record_count == 10) begin
          record_count = 0;
          process_record(record_words, record_header_ns);
        end
      end
    end
  end

  function automatic void process_record(logic [63:0] words [10], real header_ns);
    int id;
    int skipped;
    int entry;
    int e;
    int rc;
    bit matched;
    id = int'(words[0][36:30]);
    records_checked++;
    if (verbose) $display("%0.1f ns: record slot %0d index %0d", header_ns, id, words[0][29:0]);
    if (words[0][39:37] != 3'd0) fail("cluster field of a dump header is not 0");
    if (words[0][52:45] != 8'd0) fail("dropped field of a dump header is not 0");
    if (check_forbidden(id, words)) return;
    if (!set_armed[id] && !old_present[id]) begin
      fail($sformatf("record from slot %0d, which the bench never started", id));
      report_mismatch(id, words);
      return;
    end
    matched = 0;
    e = -1;
    entry = -1;
    if (set_armed[id] && match_set(id, 0, words, header_ns, 0, skipped, entry)) begin
      // Waits go by the slot's place in its track, dropped records included
      matched = 1;
      e = set_epoch[id];
      set_matched[id] += 1 + skipped;
      old_present[id] = 0;
      measure_record(id, words[0][29:0], header_ns);
    end else if (old_present[id] && match_set(id, 1, words, header_ns, 0, skipped, entry)) begin
      matched = 1;
      e = old_epoch[id];
    end
    if (!matched) begin
      // A record that failed still counts for the waits, so that one fault gives one error
      if (set_armed[id]) set_failed[id]++;
      if (set_armed[id] && !old_present[id] && set_epoch[id] == epoch)
        check_fed(id, words[0][29:0]);
      fail($sformatf("record from slot %0d matches no expected record", id));
      report_mismatch(id, words);
      return;
    end
    if (skipped != 0) fail($sformatf("slot %0d skipped %0d records", id, skipped));
    check_stopped(id, header_ns);
    if (e == epoch) check_fed(id, words[0][29:0]);
    if (lead_group[id] == 2 && lead_required > 0 && !lead_checked) check_lead(id);
    if (follow_count[id] > 0) check_follow(id);
    rc = int'(words[0][43:40]);
    if (rc != epoch_rc[e])
      fail($sformatf("slot %0d: restart count %0d, expected %0d", id, rc, epoch_rc[e]));
    schedule_update(id, entry_word(entry, 10), entry_word(entry, 11));
  endfunction

  // Check that a record ends within the samples fed
  function automatic void check_fed(int id, logic [29:0] index);
    if (longint'(index) > 16 * words_fed)
      fail($sformatf("slot %0d dumped at sample %0d with only %0d samples fed", id, index, 16 * words_fed));
  endfunction

  // Slots started ahead of the write point, and the slots behind it that they must not hold up
  int lead_group [0:127];
  int lead_required;
  bit lead_checked;

  function automatic void check_lead(int id);
    int least;
    int most;
    int slowest;
    least = -1;
    most = 0;
    slowest = -1;
    for (int s = 0; s < 128; s++) begin
      if (lead_group[s] != 1) continue;
      if (least < 0 || set_matched[s] < least) begin
        least = set_matched[s];
        slowest = s;
      end
      if (set_matched[s] > most) most = set_matched[s];
    end
    lead_checked = 1;
    if (least < 0) begin
      fail("no slot behind the write point for the lead check");
      return;
    end
    $display("%0.1f ns: first record of slot %0d, started ahead, after %0d to %0d records of each slot behind, %0d required",
             $realtime, id, least, most, lead_required);
    if (least < lead_required)
      fail($sformatf("slot %0d, behind the write point, had %0d records before the first record of a slot ahead, %0d required",
                     slowest, least, lead_required));
  endfunction

  // Slots whose first record must come after another slot's records, to check the order of reads
  int follow_slot [0:127];
  int follow_count [0:127];

  function automatic void check_follow(int id);
    int leader;
    leader = follow_slot[id];
    if (set_matched[leader] < follow_count[id])
      fail($sformatf("slot %0d sent its first record after %0d records of slot %0d, %0d required", id,
                     set_matched[leader], leader, follow_count[id]));
    follow_count[id] = 0;
  endfunction

  // A sweep's slots are stopped later and later in their visits, so once one of them has sent a record, every
  // later one must send one too
  function automatic void check_step(int first, int last);
    int boundary;
    boundary = -1;
    for (int s = first; s <= last; s++) begin
      if (set_matched[s] + set_failed[s] > 0) begin
        if (boundary < 0) boundary = s;
      end else if (boundary >= 0) begin
        fail($sformatf("slot %0d sent no record, though slot %0d, stopped earlier in its visit, sent one", s, boundary));
      end
    end
    if (boundary < 0)
      fail($sformatf("no slot from %0d to %0d sent a record", first, last));
    else if (boundary == first)
      fail($sformatf("every slot from %0d to %0d sent a record, so the sweep did not reach a visit stopped early",
                     first, last));
    else
      $display("slots %0d to %0d: the first record came from slot %0d", first, last, boundary);
  endfunction

  // Resets
  task automatic core_reset(int length);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (length) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    epoch_ended[epoch] = 1;
    epoch++;
    if (epoch >= EPOCHS) fail("more restarts than the bench's table of epochs holds");
    epoch_p0[epoch] = 0;
    epoch_p0_known[epoch] = 1;
    epoch_rc[epoch] = 0;
    epoch_rc_known[epoch] = 1;
    for (int s = 0; s < 128; s++) begin
      update_held[s] = 0;
      update_mode[s] = UPDATE_AUTO;
      headers_seen[s] = 0;
    end
    words_fed = 0;
    words_seen = 0;
    $display("%0.1f ns: core reset of %0d cycles", $realtime, length);
  endtask

  // Script

  // Waits end sooner once a check has failed, so that the report comes quickly
  function automatic int wait_limit();
    return (errors > 0) ? 20000 : WAIT_LIMIT;
  endfunction
  int pc;
  bit finished;

  task automatic run_script();
    logic [63:0] command;
    int opcode;
    int waited;
    int id;
    int last_part;
    int first_gap;
    feed_t f;
    pc = 2;
    forever begin
      command = script[pc];
      opcode = int'(command[63:56]);
      pc++;
      case (opcode)
        OP_END: return;
        OP_PHASE: $display("%0.1f ns: phase %0d", $realtime, command[15:0]);
        OP_WAIT_CYCLES: repeat (longint'(command[31:0])) @(posedge clk);
        OP_FEED: begin
          f.marker = 0;
          f.due = 0;
          f.constant = command[24];
          f.value = command[36:25];
          f.words = int'(command[15:0]);
          f.pace = int'(command[23:16]);
          f.position = longint'(script[pc]);
          pc++;
          feed_queue.push_back(f);
        end
        OP_MARKER: begin
          f.marker = 1;
          f.due = command[15] ? timed_base + longint'($signed(command[31:16])) : 0;
          feed_queue.push_back(f);
        end
        OP_WAIT_FEED: begin
          waited = 0;
          @(posedge clk);
          while (feed_queue.size() > 0 || feed_busy) begin
            @(posedge clk);
            waited++;
            if (waited > wait_limit()) begin
              fail("timed out feeding samples");
              break;
            end
          end
        end
        OP_WRITE: begin
          // A gap counts from the word before, an offset from the base cycle
          queue_write(int'(command[6:0]), int'(command[10:7]), script[pc], command[11], command[13], command[14],
                      command[15] ? 0 : int'(command[31:16]),
                      command[15] ? timed_base + longint'($signed(command[31:16])) : 0);
          pc++;
        end
        OP_BASE: timed_base = longint'(cycle) + longint'(command[15:0]);
        OP_SHOW: show_outcome(int'(command[6:0]), int'($signed(command[31:16])));
        OP_FORBID: forbid_slot(int'(command[6:0]));
        OP_CONFIGURE: begin
          id = int'(command[6:0]);
          first_gap = int'(command[47:32]);
          if (command[16]) begin
            queue_write(id, 9, 64'd0, 0, 0, 0, first_gap);
            first_gap = 0;
          end
          last_part = 0;
          for (int p = 0; p < 9; p++) if (command[7 + p]) last_part = p;
          for (int p = 0; p < 9; p++) begin
            if (command[7 + p]) begin
              queue_write(id, p, script[pc], 0, p == last_part, 0, first_gap);
              first_gap = 0;
              pc++;
            end
          end
          if (command[17]) queue_write(id, 9, 64'd1, 0, 0, 0, first_gap);
        end
        OP_UPDATE_MODE: begin
          id = int'(command[6:0]);
          update_mode[id] = int'(command[8:7]);
          update_delay[id] = int'(command[31:16]);
        end
        OP_RELEASE_UPDATE: begin
          id = int'(command[6:0]);
          if (!update_held[id]) begin
            if (!command[8] && set_failed[id] == 0) fail($sformatf("no held update for slot %0d", id));
          end else begin
            update_held[id] = 0;
            send_update(id, held_part6[id], held_part7[id]);
          end
          update_mode[id] = UPDATE_AUTO;
        end
        OP_CREDIT: begin
          credit_withhold = command[0];
          credit_delay = int'(command[31:16]);
          if (command[1]) credit_single++;
          credit_fill_to = int'(command[7:4]);
          if (command[2]) credit_due = timed_base + longint'($signed(command[47:32]));
        end
        OP_WAIT_WORDS: begin
          waited = 0;
          while (words_seen < longint'(command[31:0])) begin
            @(posedge clk);
            waited++;
            if (waited > wait_limit()) begin
              fail($sformatf("timed out waiting for %0d dump words, %0d seen", command[31:0], words_seen));
              break;
            end
          end
          if (command[32] && words_seen != longint'(command[31:0]))
            fail($sformatf("%0d dump words seen, exactly %0d expected", words_seen, command[31:0]));
        end
        OP_WAIT_FED: begin
          // Wait for a word count, then for a number of cycles after that word was sent
          waited = 0;
          while (words_fed < longint'(command[31:0]) ||
                 longint'(cycle) < fed_cycle[command[31:0]] + longint'(command[55:32])) begin
            @(posedge clk);
            waited++;
            if (waited > wait_limit()) begin
              fail("timed out waiting for fed words");
              break;
            end
          end
        end
        OP_WAIT_SLOT_WORDS: begin
          id = int'(command[6:0]);
          waited = 0;
          while (headers_seen[id] < int'(command[23:8])) begin
            @(posedge clk);
            waited++;
            if (waited > wait_limit()) begin
              fail($sformatf("timed out waiting for a header of slot %0d", id));
              break;
            end
          end
        end
        OP_CORE_RESET: core_reset(int'(command[15:0]));
        OP_ARM: arm_track(int'(command[15:0]), command[16]);
        OP_CLOSE: close_slot(int'(command[9:3]), command[16]);
        OP_WAIT_SLOT: begin
          id = int'(command[9:3]);
          waited = 0;
          while (set_matched[id] + set_failed[id] < int'(command[25:10])) begin
            @(posedge clk);
            waited++;
            if (waited > wait_limit()) begin
              fail($sformatf("timed out waiting for %0d records of slot %0d, %0d seen", command[25:10], id,
                             set_matched[id]));
              break;
            end
          end
        end
        OP_WAIT_ALL: begin
          waited = 0;
          while (!all_have(int'(command[15:0]), command[16], id)) begin
            @(posedge clk);
            waited++;
            if (waited > wait_limit()) begin
              fail($sformatf("timed out waiting for %0d records of every slot, slot %0d has %0d", command[15:0],
                             id % 128, set_matched[id] - (command[16] ? set_mark[id] : 0)));
              break;
            end
          end
        end
        OP_GROUP: lead_group[int'(command[6:0])] = int'(command[9:8]);
        OP_LEAD: begin
          if (!command[16]) begin
            lead_required = int'(command[15:0]);
            lead_checked = 0;
          end else if (!lead_checked) begin
            fail("no record came from a slot ahead, so the lead check was not made");
          end
        end
        OP_REQUIRE_SLOT: begin
          id = int'(command[6:0]);
          if (set_matched[id] < int'(command[23:8]))
            fail($sformatf("slot %0d has %0d records, at least %0d expected by now", id, set_matched[id],
                           command[23:8]));
        end
        OP_FOLLOW: begin
          id = int'(command[6:0]);
          follow_slot[id] = int'(command[14:8]);
          follow_count[id] = int'(command[31:16]);
        end
        OP_MARK: mark_all();
        OP_STEP: check_step(int'(command[6:0]), int'(command[14:8]));
        OP_MEASURE: begin
          measuring = command[0];
          if (!command[0]) report_rate();
        end
        OP_REQUIRE_KIND: begin
          id = count_kind(int'(command[7:0]), command[52] ? int'(command[41:32]) : 0,
                         command[52] ? int'(command[51:42]) : SLOTS - 1);
          $display("slots that ended with outcome %0d: %0d", command[7:0], id);
          if (id < int'(command[23:8]))
            fail($sformatf("outcome %0d seen in %0d slots, at least %0d expected", command[7:0], id, command[23:8]));
        end
        default: begin
          fail($sformatf("unknown script opcode %0h at %0d", opcode, pc - 1));
          return;
        end
      endcase
    end
  endtask

  // Case sets of the run, each with its seed
  string run_dirs[$];
  int run_seeds[$];

  function automatic void add_case(string name, int case_seed);
    run_dirs.push_back($sformatf("tests/cases/cluster_%s_%0d", name, case_seed));
    run_seeds.push_back(case_seed);
  endfunction

  // Start a case set from reset, with the bench as at power-up
  task automatic begin_case(string dir, int case_seed);
    if (rst_n) begin
      @(negedge clk);
      rst_n = 1'b0;
    end
    feed_queue.delete();
    measuring = 0;
    measured_samples = 0.0;
    measured_ns = 0.0;
    rate_pairs = 0;
    records_checked = 0;
    credit_withhold = 0;
    credit_single = 0;
    credit_due = 0;
    credit_fill_to = 0;
    timed_base = 0;
    credit_delay = 2;
    words_seen = 0;
    words_fed = 0;
    for (int s = 0; s < 128; s++) begin
      update_mode[s] = UPDATE_AUTO;
      update_delay[s] = 0;
      update_held[s] = 0;
      headers_seen[s] = 0;
      lead_group[s] = 0;
      follow_count[s] = 0;
    end
    lead_required = 0;
    lead_checked = 0;
    seed = case_seed;
    case_dir = dir;
    void'($urandom(seed));
    $display("corr_cluster_tb: test %s seed %0d, clk period %0.4f ns, cases in %s", test_name, seed, period_ns,
             case_dir);
    load_case();
    init_checker();
    if (errors != 0) begin
      $display("BENCH FAIL");
      $finish;
    end
    epoch = 0;
    epoch_p0[0] = 0;
    epoch_p0_known[0] = 1;
    epoch_rc[0] = 0;
    epoch_rc_known[0] = 1;
    repeat (20) @(posedge clk);
    late_bound_ns = 96.0 * period_ns;
    stop_bound_ns = 200.0 * period_ns;
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  initial begin
    string dir;
    rst_n = 1'b0;
    dmp_credit = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 4'd0;
    cycle = 0;
    errors = 0;
    drops_reported = 0;
    drops_skipped = 0;
    drops_saturated = 0;
    finished = 0;
    verbose = $test$plusargs("verbose");

    // Runs of several case sets take them in order, each from reset
    if (!$value$plusargs("test=%s", test_name)) test_name = "basic";
    if ($value$plusargs("cases=%s", dir)) begin
      run_dirs.push_back(dir);
      run_seeds.push_back($value$plusargs("seed=%d", seed) ? seed : 1);
    end else if ($value$plusargs("seed=%d", seed)) begin
      add_case(test_name, seed);
    end else if (test_name == "basic") begin
      add_case("basic", 1);
      add_case("basic", 2);
    end else if (test_name == "handover") begin
      add_case("handover", 1);
      add_case("drain", 1);
    end else begin
      add_case(test_name, 1);
    end

    foreach (run_dirs[n]) begin
      begin_case(run_dirs[n], run_seeds[n]);
      run_script();
      repeat (200) @(posedge clk);
      $display("%0d records checked, %0d dump words", records_checked, words_seen);
    end
    $display("FIGURE cycles %0d", cycle);
    finished = 1;
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #1;
    while (cycle < RUN_LIMIT) @(posedge clk);
    if (!finished) begin
      $display("watchdog: %0d cycles without finishing the script (at command %0d)", cycle, pc);
      $display("BENCH FAIL");
      $finish;
    end
  end

endmodule
