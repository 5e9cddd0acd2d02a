// Spine unit testbench

module spine_tb;

  import spine_tb_pkg::*;

  localparam int CLK_HALF = 463;
  localparam int CLK_PERIOD = 2 * CLK_HALF;
  localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;

  typedef struct packed {
    logic        last;
    logic [63:0] data;
  } flit_t;

  typedef struct packed {
    logic [6:0]  slot;
    logic [3:0]  part;
    logic        last;
    logic [63:0] data;
  } cfg_word_t;

  typedef struct {
    int first;
    int last_done;
  } epoch_t;

  typedef struct {
    longint start;
    longint stop;
  } span_t;

  typedef struct {
    int           epoch;
    int           n;
    logic [191:0] words;
    longint       done;
  } model_set_t;

  typedef struct {
    int           header_cycle;
    int           words;
    logic [639:0] data;
  } tx_record_t;

  // Pins
  logic        clk;
  logic        smp_clk;
  logic        rst_n;
  logic        smp_rst_n;
  logic [11:0] smp_data;
  logic        nav_rx_valid;
  logic        nav_rx_last;
  logic [63:0] nav_rx_data;
  wire         nav_rx_credit;
  wire         nav_tx_valid;
  wire         nav_tx_last;
  wire  [63:0] nav_tx_data;
  logic        nav_tx_credit;
  wire         nav_link_up;
  logic        nav_peer_up;
  logic        scan_en;
  logic        test_mode;
  logic [34:0] scan_in;
  wire  [34:0] scan_out;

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

  // Run control and random numbers
  int unsigned seed;
  int unsigned random_state;
  string       test;
  int          errors;
  int          smp_period;
  int          smp_offset;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random32() % unsigned'(high - low + 1));
  endfunction

  function automatic logic [63:0] random64();
    return {random32(), random32()};
  endfunction

  function automatic void fail(input string message);
    errors++;
    if (errors <= 40) begin
      $display("ERROR at cycle %0d: %s", cycle, message);
    end
  endfunction

  function automatic bit selected(input string name);
    return (test == "all") || (test == name);
  endfunction

  // Start the clocks with a random sample clock period and phase
  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = 32'h9e37_79b9 ^ (seed * 32'h85eb_ca6b);
    if (random_state == 0) begin
      random_state = 1;
    end
    smp_period = 16000 + 2 * random_range(-25, 25);
    smp_offset = random_range(1, 16000);
    clk = 1'b0;
    smp_clk = 1'b0;
    fork
      forever #(CLK_HALF) clk = ~clk;
      begin
        #(smp_offset);
        forever begin
          smp_clk = 1'b1;
          #(smp_period / 2);
          smp_clk = 1'b0;
          #(smp_period - smp_period / 2);
        end
      end
    join
  end

  // Count core cycles
  longint clk_time [$];

  always @(posedge clk) begin
    clk_time.push_back($time);
    cycle <= cycle + 1;
  end

  // Drive samples and record what each smp_clk edge captures
  logic [11:0] smp_history [$];
  longint      smp_time [$];
  logic        smp_pin_last;
  epoch_t      epochs [$];

  always @(negedge smp_clk) begin
    smp_data = 12'(random32());
  end

  always @(posedge smp_clk) begin
    int index;
    index = smp_history.size();
    smp_history.push_back(smp_data);
    smp_time.push_back($time);
    // Sample 0 is the one captured two edges after the pin is first seen high
    if (smp_rst_n && !smp_pin_last) begin
      epochs.push_back('{index + 2, 32'h3fff_ffff});
    end
    // A word can still finish on the edge after the pin is first seen low
    if (!smp_rst_n && smp_pin_last && (epochs.size() != 0)) begin
      epochs[epochs.size() - 1].last_done = index + 1;
    end
    smp_pin_last = smp_rst_n;
  end

  // Resets
  span_t core_spans [$];
  span_t smp_spans [$];

  task automatic core_reset(input int length);
    @(posedge clk);
    rst_n <= 1'b0;
    core_spans.push_back('{$time, NEVER});
    repeat (length) @(posedge clk);
    rst_n <= 1'b1;
    core_spans[core_spans.size() - 1].stop = $time;
  endtask

  task automatic smp_reset(input int length);
    @(negedge smp_clk);
    smp_rst_n = 1'b0;
    smp_spans.push_back('{$time, NEVER});
    repeat (length) @(negedge smp_clk);
    smp_rst_n = 1'b1;
    smp_spans[smp_spans.size() - 1].stop = $time;
  endtask

  function automatic bit core_reset_between(input longint from_time, input longint to_time);
    foreach (core_spans[i]) begin
      if ((core_spans[i].start <= to_time) && (core_spans[i].stop >= from_time)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // A word set may go missing only around a reset
  function automatic bit skip_allowed(input longint done);
    foreach (core_spans[i]) begin
      if ((done >= core_spans[i].start - 12 * CLK_PERIOD) && (done <= core_spans[i].stop + 12 * CLK_PERIOD)) begin
        return 1'b1;
      end
    end
    foreach (smp_spans[i]) begin
      if ((done >= smp_spans[i].start - longint'(smp_period)) && (done <= smp_spans[i].start + 3 * longint'(smp_period))) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Expected word sets, from the captured samples
  model_set_t model_sets [$];

  function automatic void build_model_sets();
    model_sets.delete();
    foreach (epochs[e]) begin
      int n;
      n = 0;
      while (1) begin
        int done;
        logic [191:0] words;
        done = epochs[e].first + 16 * n + 16;
        if ((done > epochs[e].last_done) || (done >= smp_history.size())) begin
          break;
        end
        for (int k = 0; k < 16; k++) begin
          for (int b = 0; b < 3; b++) begin
            words[64 * b + 4 * k +: 4] = smp_history[epochs[e].first + 16 * n + k][4 * b +: 4];
          end
        end
        model_sets.push_back('{e, n, words, smp_time[done]});
        n++;
      end
    end
  endfunction

  // Check the sample broadcast seen by every cluster since a cycle
  function automatic void do_check_samples(input int from_cycle, input int expect_markers, input string label);
    int seen_by_first [];
    int total_sets;
    build_model_sets();
    seen_by_first = new[model_sets.size()];
    foreach (seen_by_first[m]) begin
      seen_by_first[m] = -1;
    end
    total_sets = 0;
    for (int c = 0; c < 8; c++) begin
      sb_entry_t entry [$];
      int previous;
      int markers;
      bit marker_since;
      int i;
      longint window_start;
      foreach (sb_log[c][k]) begin
        if ((sb_log[c][k].cycle >= from_cycle) && !sb_log[c][k].reset) begin
          entry.push_back(sb_log[c][k]);
        end
      end
      previous = -1;
      markers = 0;
      marker_since = 1'b0;
      window_start = clk_time[from_cycle] + 12 * CLK_PERIOD;
      i = 0;
      while (i < entry.size()) begin
        bit complete;
        logic [191:0] words;
        int found;
        longint seen;
        if (entry[i].band == 2'd3) begin
          if (entry[i].data != 64'd0) begin
            fail($sformatf("%s: cluster %0d restart marker with data %h", label, c, entry[i].data));
          end
          markers++;
          marker_since = 1'b1;
          i++;
          continue;
        end
        complete = (i + 2 < entry.size()) && (entry[i].band == 2'd0) && (entry[i + 1].band == 2'd1)
                   && (entry[i + 2].band == 2'd2) && (entry[i + 1].cycle == entry[i].cycle + 1)
                   && (entry[i + 2].cycle == entry[i].cycle + 2);
        if (!complete) begin
          // A set cut short just before the cluster's own reset is harmless,
          // and so is one still arriving at the end of the log
          if ((entry[i].cycle < cycle - 4) && !core_reset_between(clk_time[entry[i].cycle] - 2 * CLK_PERIOD, clk_time[entry[i].cycle] + 8 * CLK_PERIOD)) begin
            fail($sformatf("%s: cluster %0d broken word set at cycle %0d (band %0d)", label, c, entry[i].cycle, entry[i].band));
          end
          i++;
          continue;
        end
        words = {entry[i + 2].data, entry[i + 1].data, entry[i].data};
        found = -1;
        for (int m = previous + 1; m < model_sets.size(); m++) begin
          if (model_sets[m].words == words) begin
            found = m;
            break;
          end
        end
        seen = clk_time[entry[i].cycle];
        if (found < 0) begin
          fail($sformatf("%s: cluster %0d word set at cycle %0d matches no packed set after the last one", label, c, entry[i].cycle));
          i += 3;
          continue;
        end
        if ((seen <= model_sets[found].done) || (seen > model_sets[found].done + 12 * CLK_PERIOD)) begin
          fail($sformatf("%s: cluster %0d word set %0d arrived %0d ps after it was packed", label, c, found, seen - model_sets[found].done));
        end
        for (int m = previous + 1; m < found; m++) begin
          if ((model_sets[m].done >= window_start) && !skip_allowed(model_sets[m].done)) begin
            fail($sformatf("%s: cluster %0d lost word set %0d (epoch %0d word %0d) with no reset near it", label, c, m, model_sets[m].epoch, model_sets[m].n));
          end
        end
        if (previous >= 0) begin
          bit core_between;
          core_between = core_reset_between(model_sets[previous].done, seen);
          if (model_sets[found].epoch != model_sets[previous].epoch) begin
            if ((model_sets[found].n != 0) && !core_between) begin
              fail($sformatf("%s: cluster %0d new sample epoch starts at word %0d", label, c, model_sets[found].n));
            end
            if (!marker_since && !core_between) begin
              fail($sformatf("%s: cluster %0d new sample epoch without a restart marker", label, c));
            end
          end else if (marker_since) begin
            fail($sformatf("%s: cluster %0d restart marker inside one sample epoch", label, c));
          end
        end
        if (c == 0) begin
          seen_by_first[found] = entry[i].cycle;
        end else if ((seen_by_first[found] >= 0) && (entry[i].cycle != seen_by_first[found] + c / 2)) begin
          fail($sformatf("%s: cluster %0d got word set %0d at cycle %0d, cluster 0 at %0d", label, c, found, entry[i].cycle, seen_by_first[found]));
        end
        previous = found;
        marker_since = 1'b0;
        total_sets++;
        i += 3;
      end
      if ((expect_markers >= 0) && (markers != expect_markers)) begin
        fail($sformatf("%s: cluster %0d saw %0d restart markers, expected %0d", label, c, markers, expect_markers));
      end
    end
    $display("  %s: %0d word sets checked over 8 clusters, %0d packed", label, total_sets, model_sets.size());
  endfunction

  // Router side of the receive link
  flit_t rx_queue [$];
  int    rx_credits;
  int    rx_credit_pulses;
  int    rx_throttle;
  bit    rx_mid_packet;
  int    head_pops;

  always @(posedge clk) begin
    if (!(nav_link_up && nav_peer_up)) begin
      rx_credits = 0;
      // Drop the rest of a packet cut off by the link
      if (rx_mid_packet) begin
        while (rx_queue.size() != 0) begin
          flit_t dropped_flit;
          dropped_flit = rx_queue.pop_front();
          if (dropped_flit.last) begin
            break;
          end
        end
        rx_mid_packet = 1'b0;
      end
      nav_rx_valid <= 1'b0;
    end else begin
      if (nav_rx_credit) begin
        rx_credits++;
        rx_credit_pulses++;
        if (rx_credits > 16) begin
          fail("router holds more than 16 receive credits");
        end
      end
      if ((rx_queue.size() != 0) && (rx_credits != 0) && (random_range(0, 99) < rx_throttle)) begin
        flit_t next_flit;
        next_flit = rx_queue.pop_front();
        nav_rx_valid <= 1'b1;
        nav_rx_last <= next_flit.last;
        nav_rx_data <= next_flit.data;
        rx_credits--;
        rx_mid_packet = !next_flit.last;
      end else begin
        nav_rx_valid <= 1'b0;
      end
    end
    if (dut.u_east.head_pop) begin
      head_pops++;
    end
  end

  // Router side of the transmit link
  int         tx_policy;
  int         tx_interval;
  int         tx_window;
  int         tx_outstanding;
  int         tx_flits;
  int         tx_header_cycle;
  logic [639:0] tx_record;
  tx_record_t tx_records [$];
  int         drop_events [$];
  int         refused_events;
  int         lost_events;

  always @(posedge clk) begin
    bit grant;
    if (!(nav_link_up && nav_peer_up)) begin
      if (tx_flits != 0) begin
        tx_records.push_back('{tx_header_cycle, tx_flits, tx_record});
        tx_flits = 0;
      end
      tx_outstanding = 0;
      nav_tx_credit <= 1'b0;
    end else begin
      if (nav_tx_valid) begin
        if (tx_outstanding == 0) begin
          fail("transmit flit without a credit");
        end else begin
          tx_outstanding--;
        end
        if (tx_flits == 0) begin
          tx_header_cycle = cycle;
        end
        tx_record[64 * tx_flits +: 64] = nav_tx_data;
        tx_flits++;
        if (nav_tx_last != (tx_flits == 10)) begin
          fail($sformatf("transmit last flag on flit %0d", tx_flits));
        end
        if (tx_flits == 10) begin
          tx_records.push_back('{tx_header_cycle, tx_flits, tx_record});
          tx_flits = 0;
        end
      end
      case (tx_policy)
        1: grant = (tx_outstanding < tx_window);
        2: grant = (tx_outstanding < tx_window) && (random_range(1, tx_interval) == 1);
        default: grant = 1'b0;
      endcase
      nav_tx_credit <= grant;
      if (grant) begin
        tx_outstanding++;
      end
    end
    if (dut.u_east.u_tx.refused) begin
      drop_events.push_back(cycle);
      refused_events++;
    end
    if (dut.u_east.u_tx.lost) begin
      drop_events.push_back(cycle);
      lost_events++;
    end
  end

  // Check that the arbiter puts updates first and never splits one
  int arbiter_due;
  int contention;

  always @(posedge clk) begin
    if (arbiter_due == 1) begin
      if ((dut.u_east.sw_valid == 8'd0) || !dut.u_east.sw_update || (dut.u_east.sw_part != 4'd6)) begin
        fail("arbiter did not send part 6 of a waiting update first");
      end
    end else if (arbiter_due == 2) begin
      if ((dut.u_east.sw_valid == 8'd0) || !dut.u_east.sw_update || (dut.u_east.sw_part != 4'd7)) begin
        fail("arbiter split an update record");
      end
    end
    if (dut.u_east.rst) begin
      arbiter_due = 0;
    end else if (dut.u_east.u_arbiter.second) begin
      arbiter_due = 2;
    end else if (dut.u_east.upd_valid) begin
      arbiter_due = 1;
    end else begin
      arbiter_due = 0;
    end
    if (!dut.u_east.rst && dut.u_east.upd_valid && dut.u_east.cfg_valid) begin
      contention++;
    end
  end

  // Expected slot writes
  cfg_word_t expected_cfg [8][$];
  bit        prefix_only [8];
  int        sw_checked [8];
  int        updates_checked [8];
  int        cfg_words_checked;
  int        updates_seen;

  function automatic int count_parts(input logic [8:0] mask);
    int count;
    count = 0;
    for (int p = 0; p < 9; p++) begin
      count += int'(mask[p]);
    end
    return count;
  endfunction

  // Model the parser on one packet
  function automatic void model_packet(input flit_t packet [$]);
    logic [63:0] header;
    int          cluster;
    int          parts;
    int          flits;
    logic [8:0]  left;
    bit          start_ok;
    header = packet[0].data;
    cluster = int'(header[59:57]);
    if (header[63:60] == 4'd1) begin
      parts = count_parts(header[49:41]);
      flits = packet.size() - 1;
      start_ok = header[40] && (flits == parts);
      if (header[39]) begin
        expected_cfg[cluster].push_back('{header[56:50], 4'd9, (flits == 0) && !start_ok, 64'd0});
      end
      left = header[49:41];
      for (int i = 1; i <= flits; i++) begin
        int part;
        if (left == 9'd0) begin
          break;
        end
        part = 0;
        while (!left[part]) begin
          part++;
        end
        left[part] = 1'b0;
        expected_cfg[cluster].push_back('{header[56:50], 4'(part), (i == flits) && !start_ok, packet[i].data});
      end
      if (start_ok) begin
        expected_cfg[cluster].push_back('{header[56:50], 4'd9, 1'b1, 64'd1});
      end
    end else if (header[63:60] == 4'd2) begin
      expected_cfg[cluster].push_back('{7'd0, 4'd10, 1'b1, {62'd0, header[1:0]}});
    end
  endfunction

  function automatic void send_packet(input flit_t packet [$], input bit model);
    foreach (packet[i]) begin
      rx_queue.push_back(packet[i]);
    end
    if (model) begin
      model_packet(packet);
    end
  endfunction

  function automatic logic [63:0] slot_header(input int cluster, input int slot, input logic [8:0] mask,
                                              input bit start, input bit stop);
    return {4'd1, 3'(cluster), 7'(slot), mask, start, stop, 39'd0};
  endfunction

  function automatic logic [63:0] band_header(input int cluster, input int band);
    return {4'd2, 3'(cluster), 7'd0, 9'd0, 1'b0, 1'b0, 37'd0, 2'(band)};
  endfunction

  // Build a packet: a header and a number of data flits
  function automatic void build_packet(output flit_t packet [$], input logic [63:0] header, input int flits);
    packet.delete();
    packet.push_back('{flits == 0, header});
    for (int i = 1; i <= flits; i++) begin
      packet.push_back('{i == flits, random64()});
    end
  endfunction

  function automatic void random_packet(output flit_t packet [$]);
    int         kind;
    logic [8:0] mask;
    int         parts;
    kind = random_range(0, 99);
    mask = 9'(random32());
    parts = count_parts(mask);
    if (kind < 60) begin
      build_packet(packet, slot_header(random_range(0, 7), random_range(0, 127), mask, random32() % 2 == 0, random32() % 2 == 0), parts);
    end else if (kind < 70) begin
      build_packet(packet, slot_header(random_range(0, 7), random_range(0, 127), mask | 9'h101, 1'b1, random32() % 2 == 0), random_range(0, count_parts(mask | 9'h101) - 1));
    end else if (kind < 80) begin
      build_packet(packet, slot_header(random_range(0, 7), random_range(0, 127), mask, 1'b1, random32() % 2 == 0), parts + random_range(1, 3));
    end else if (kind < 90) begin
      build_packet(packet, band_header(random_range(0, 7), random_range(0, 3)), random_range(0, 2));
    end else begin
      logic [63:0] header;
      header = random64();
      while ((header[63:60] == 4'd1) || (header[63:60] == 4'd2)) begin
        header[63:60] = 4'(random32());
      end
      build_packet(packet, header, random_range(0, 40));
    end
  endfunction

  // Compare the slot writes logged at each cluster with the model
  function automatic void do_check_slot_writes(input string label);
    for (int c = 0; c < 8; c++) begin
      while (sw_checked[c] < sw_log[c].size()) begin
        sw_entry_t entry;
        entry = sw_log[c][sw_checked[c]];
        if (entry.reset) begin
          sw_checked[c]++;
          continue;
        end
        if (entry.update) begin
          sw_entry_t second;
          update_t   issued;
          if (sw_checked[c] + 1 >= sw_log[c].size()) begin
            break;
          end
          second = sw_log[c][sw_checked[c] + 1];
          if ((entry.part != 4'd6) || entry.last || !second.update || (second.part != 4'd7) || !second.last
              || (second.cycle != entry.cycle + 1) || (second.slot != entry.slot)) begin
            fail($sformatf("%s: cluster %0d update record split or malformed at cycle %0d", label, c, entry.cycle));
          end
          if (updates_checked[c] >= update_issued[c].size()) begin
            fail($sformatf("%s: cluster %0d update that the engine never sent", label, c));
          end else begin
            issued = update_issued[c][updates_checked[c]];
            if ((issued.slot != entry.slot) || (issued.part6 != entry.data) || (issued.part7 != second.data)) begin
              fail($sformatf("%s: cluster %0d update for slot %0d differs from the engine's", label, c, entry.slot));
            end
          end
          updates_checked[c]++;
          updates_seen++;
          sw_checked[c] += 2;
        end else begin
          cfg_word_t want;
          if (expected_cfg[c].size() == 0) begin
            fail($sformatf("%s: cluster %0d unexpected write slot %0d part %0d data %h", label, c, entry.slot, entry.part, entry.data));
          end else begin
            want = expected_cfg[c].pop_front();
            if ((want.slot != entry.slot) || (want.part != entry.part) || (want.last != entry.last) || (want.data != entry.data)) begin
              fail($sformatf("%s: cluster %0d write slot %0d part %0d last %0d data %h, expected slot %0d part %0d last %0d data %h",
                             label, c, entry.slot, entry.part, entry.last, entry.data, want.slot, want.part, want.last, want.data));
            end
          end
          cfg_words_checked++;
          sw_checked[c]++;
        end
      end
    end
  endfunction

  function automatic void do_finish_slot_writes(input string label);
    do_check_slot_writes(label);
    for (int c = 0; c < 8; c++) begin
      if ((expected_cfg[c].size() != 0) && !prefix_only[c]) begin
        fail($sformatf("%s: cluster %0d is missing %0d configuration words", label, c, expected_cfg[c].size()));
      end
      expected_cfg[c].delete();
      prefix_only[c] = 1'b0;
      if (updates_checked[c] != update_issued[c].size()) begin
        fail($sformatf("%s: cluster %0d received %0d of %0d updates", label, c, updates_checked[c], update_issued[c].size()));
      end
    end
  endfunction

  // Wait for the receive path, the engine and the write bus to go quiet
  task automatic settle(input int extra);
    int waited;
    waited = 0;
    while (((rx_queue.size() != 0) || (update_queue.size() != 0) || dut.u_east.upd_valid
            || ((nav_link_up && nav_peer_up) && (rx_credits != 16))) && (waited < 20000)) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 20000) begin
      fail($sformatf("receive path did not go quiet (queue %0d, credits %0d)", rx_queue.size(), rx_credits));
    end
    repeat (extra) @(posedge clk);
  endtask

  // Dump records queued at the stand-in clusters
  logic [639:0] dumped [8][$];
  int           record_serial;

  function automatic logic [639:0] make_record(input int cluster);
    logic [639:0] record;
    record_serial++;
    record[63:0] = {4'd1, 7'd0, 8'd0, 1'b0, 4'(random32()), 3'd0, 7'(random32()), 30'(record_serial)};
    for (int w = 1; w < 10; w++) begin
      record[64 * w +: 64] = {16'(cluster), 16'(record_serial), 16'(w), 16'(random32())};
    end
    return record;
  endfunction

  function automatic void queue_record(input int cluster);
    logic [639:0] record;
    record = make_record(cluster);
    dumped[cluster].push_back(record);
    for (int w = 0; w < 10; w++) begin
      dump_queue[cluster].push_back(record[64 * w +: 64]);
    end
  endfunction

  task automatic wait_dumps_drained();
    int waited;
    waited = 0;
    while (waited < 50000) begin
      bit busy;
      busy = 1'b0;
      for (int c = 0; c < 8; c++) begin
        if (dump_queue[c].size() != 0) begin
          busy = 1'b1;
        end
      end
      if (!busy) begin
        break;
      end
      @(posedge clk);
      waited++;
    end
    if (waited >= 50000) begin
      fail("stand-in clusters did not drain their dumps");
    end
    repeat (40) @(posedge clk);
  endtask

  // Check the chain words that reached the engine against the dumps
  int chain_checked;

  function automatic void do_check_chain(input string label);
    int records;
    records = 0;
    while (chain_checked + 10 <= chain_log.size()) begin
      logic [639:0] record;
      int cluster;
      for (int w = 0; w < 10; w++) begin
        record[64 * w +: 64] = chain_log[chain_checked + w].data;
        if (chain_log[chain_checked + w].last != (w == 9)) begin
          fail($sformatf("%s: chain word %0d of a record has last %0d", label, w, chain_log[chain_checked + w].last));
        end
      end
      cluster = int'(record[39:37]);
      if (dumped[cluster].size() == 0) begin
        fail($sformatf("%s: record for cluster %0d that it never dumped", label, cluster));
      end else begin
        logic [639:0] want;
        want = dumped[cluster].pop_front();
        want[39:37] = 3'(cluster);
        if (want != record) begin
          fail($sformatf("%s: record from cluster %0d arrived changed or interleaved", label, cluster));
        end
      end
      chain_checked += 10;
      records++;
    end
    if (chain_checked != chain_log.size()) begin
      fail($sformatf("%s: %0d chain words left over", label, chain_log.size() - chain_checked));
    end
    for (int c = 0; c < 8; c++) begin
      if (dumped[c].size() != 0) begin
        fail($sformatf("%s: %0d records of cluster %0d never reached the engine", label, dumped[c].size(), c));
      end
      if (cluster_credits[c] != 4) begin
        fail($sformatf("%s: cluster %0d holds %0d dump credits after draining", label, c, cluster_credits[c]));
      end
    end
    if (credit_errors != 0) begin
      fail($sformatf("%s: a cluster was given more than 4 dump credits", label));
    end
    if (chain_errors != 0) begin
      fail($sformatf("%s: the engine saw %0d malformed records", label, chain_errors));
    end
    $display("  %s: %0d records checked at the engine", label, records);
  endfunction

  // Check the transmitted records against the chain and the drop counts
  int tx_checked;
  int tx_chain_start;
  int tx_previous_header;

  function automatic void do_check_transmit(input string label);
    int chain_index;
    int not_sent;
    int partial;
    int sent;
    chain_index = tx_chain_start;
    not_sent = 0;
    partial = 0;
    sent = 0;
    while (tx_checked < tx_records.size()) begin
      tx_record_t record;
      int found;
      int expected_drops;
      int header_posedge;
      logic [639:0] mask;
      record = tx_records[tx_checked];
      mask = '0;
      for (int w = 0; w < record.words; w++) begin
        mask[64 * w +: 64] = '1;
      end
      mask[52:45] = 8'd0;
      found = -1;
      for (int m = chain_index; m + 10 <= chain_log.size(); m += 10) begin
        logic [639:0] chain_record;
        for (int w = 0; w < 10; w++) begin
          chain_record[64 * w +: 64] = chain_log[m + w].data;
        end
        if (((chain_record ^ record.data) & mask) == '0) begin
          found = m;
          break;
        end
      end
      if (found < 0) begin
        fail($sformatf("%s: transmitted record %0d matches no chain record in order", label, tx_checked));
        tx_checked++;
        continue;
      end
      not_sent += (found - chain_index) / 10;
      chain_index = found + 10;
      // The header took the count in the cycle before it appeared on the pins
      header_posedge = record.header_cycle - 1;
      expected_drops = 0;
      foreach (drop_events[e]) begin
        if ((drop_events[e] >= tx_previous_header) && (drop_events[e] < header_posedge)) begin
          expected_drops++;
        end
      end
      if (expected_drops > 255) begin
        expected_drops = 255;
      end
      if (int'(record.data[52:45]) != expected_drops) begin
        fail($sformatf("%s: record %0d carries %0d drops, expected %0d", label, tx_checked, record.data[52:45], expected_drops));
      end
      if (record.words != 10) begin
        partial++;
      end else begin
        sent++;
      end
      tx_previous_header = header_posedge;
      tx_checked++;
    end
    not_sent += (chain_log.size() - chain_index) / 10;
    tx_chain_start = chain_index + ((chain_log.size() - chain_index) / 10) * 10;
    if (not_sent != refused_events) begin
      fail($sformatf("%s: %0d chain records never sent but %0d refused", label, not_sent, refused_events));
    end
    if (partial != lost_events) begin
      fail($sformatf("%s: %0d records cut short but %0d counted lost", label, partial, lost_events));
    end
    $display("  %s: %0d records sent whole, %0d cut short, %0d refused", label, sent, partial, not_sent);
    refused_events = 0;
    lost_events = 0;
  endfunction

  // Reset the link-side bookkeeping after a core reset
  function automatic void restart_bookkeeping();
    tx_records.delete();
    tx_checked = 0;
    tx_chain_start = chain_log.size();
    chain_checked = chain_log.size();
    tx_previous_header = cycle;
    drop_events.delete();
    refused_events = 0;
    lost_events = 0;
  endfunction

  task automatic wait_link_credits();
    int waited;
    waited = 0;
    while ((rx_credits != 16) && (waited < 200)) begin
      @(posedge clk);
      waited++;
    end
    if (rx_credits != 16) begin
      fail($sformatf("router holds %0d receive credits after link start", rx_credits));
    end
  endtask

  // Run every check from one place, so that each is built only once
  typedef struct {
    int    kind;
    int    from_cycle;
    int    markers;
    string label;
  } check_request_t;

  check_request_t check_requests [$];
  int             checks_done;

  always @(posedge clk) begin
    while (check_requests.size() != 0) begin
      check_request_t request;
      request = check_requests.pop_front();
      case (request.kind)
        0: do_check_samples(request.from_cycle, request.markers, request.label);
        1: do_finish_slot_writes(request.label);
        2: do_check_chain(request.label);
        default: do_check_transmit(request.label);
      endcase
      checks_done++;
    end
  end

  task automatic run_check(input int kind, input int from_cycle, input int markers, input string label);
    int target;
    target = checks_done + 1;
    check_requests.push_back('{kind, from_cycle, markers, label});
    while (checks_done < target) begin
      @(posedge clk);
    end
  endtask

  task automatic check_samples(input int from_cycle, input int markers, input string label);
    run_check(0, from_cycle, markers, label);
  endtask

  task automatic finish_slot_writes(input string label);
    run_check(1, 0, 0, label);
  endtask

  task automatic check_chain(input string label);
    run_check(2, 0, 0, label);
  endtask

  task automatic check_transmit(input string label);
    run_check(3, 0, 0, label);
  endtask

  // Tests
  task automatic test_samples();
    int start;
    $display("test samples: packer and crossing, smp_clk period %0d ps, phase %0d ps", smp_period, smp_offset);
    start = cycle;
    repeat (25 * 16) @(posedge smp_clk);
    check_samples(start, 0, "samples");
  endtask

  task automatic test_sample_reset();
    $display("test sample_reset: sample reset alone, minimum length, mid-traffic");
    for (int round = 0; round < 3; round++) begin
      int start;
      start = cycle;
      repeat (random_range(0, 300)) @(posedge clk);
      smp_reset(4);
      repeat (7 * 16) @(posedge smp_clk);
      check_samples(start, 1, $sformatf("sample_reset %0d", round));
    end
  endtask

  task automatic test_core_reset();
    $display("test core_reset: core reset alone, minimum length, mid-traffic");
    for (int round = 0; round < 3; round++) begin
      int start;
      int low_cycles;
      start = cycle;
      repeat (random_range(0, 300)) @(posedge clk);
      fork
        core_reset(16);
        begin
          low_cycles = 0;
          repeat (20) begin
            @(posedge clk);
            if (nav_rx_credit || nav_tx_valid) begin
              fail("link port active during core reset");
            end
            low_cycles += int'(!nav_link_up);
          end
        end
      join
      if (low_cycles < 14) begin
        fail($sformatf("nav_link_up low for only %0d cycles of a 16-cycle reset", low_cycles));
      end
      wait_link_credits();
      repeat (5 * 16) @(posedge smp_clk);
      check_samples(start, 0, $sformatf("core_reset %0d", round));
    end
    restart_bookkeeping();
  endtask

  task automatic test_both_resets();
    int start;
    $display("test both_resets: resets together, and a sample reset inside a core reset");

    // Both at minimum length: the core is out of reset again before it sees
    // the sample reset, so the marker goes out
    start = cycle;
    fork
      core_reset(16);
      smp_reset(4);
    join
    repeat (4 * 16) @(posedge smp_clk);
    check_samples(start, 1, "both_resets minimum");
    wait_link_credits();

    // Sample reset seen only while the core is in reset: no marker
    start = cycle;
    fork
      core_reset(200);
      begin
        repeat (4) @(posedge clk);
        smp_reset(4);
      end
    join
    repeat (4 * 16) @(posedge smp_clk);
    check_samples(start, 0, "both_resets inside");
    wait_link_credits();

    // Sample reset entered during the core reset and still held after it
    start = cycle;
    fork
      core_reset(80);
      begin
        repeat (4) @(posedge clk);
        smp_reset(8);
      end
    join
    repeat (4 * 16) @(posedge smp_clk);
    check_samples(start, 0, "both_resets outlasting");
    wait_link_credits();
    restart_bookkeeping();
  endtask

  task automatic test_link();
    int pulses;
    int first;
    int last;
    $display("test link: link start, credits and both ends dropping");
    nav_peer_up <= 1'b0;
    repeat (10) @(posedge clk);
    core_reset(16);
    repeat (30) @(posedge clk);
    if (!nav_link_up) begin
      fail("nav_link_up low after reset");
    end
    repeat (20) begin
      @(posedge clk);
      if (nav_rx_credit) begin
        fail("receive credit granted while the peer is down");
      end
    end
    // Raise the peer and count the grants
    rx_credit_pulses = 0;
    nav_peer_up <= 1'b1;
    first = -1;
    last = -1;
    pulses = 0;
    repeat (40) begin
      @(posedge clk);
      if (nav_rx_credit) begin
        pulses++;
        if (first < 0) begin
          first = cycle;
        end
        last = cycle;
      end
    end
    if ((pulses != 16) || (last - first != 15)) begin
      fail($sformatf("link start gave %0d credit pulses over %0d cycles", pulses, last - first + 1));
    end
    // Drop from the router's end and start again
    nav_peer_up <= 1'b0;
    repeat (8) @(posedge clk);
    if (dut.u_east.u_rx.granted != 0) begin
      fail("receive credit count not zero while the peer is down");
    end
    nav_peer_up <= 1'b1;
    wait_link_credits();
    // Drop from the bank's end
    core_reset(16);
    wait_link_credits();
    restart_bookkeeping();
    $display("  link: 16 credits on link start, regranted after each drop");
  endtask

  task automatic test_bypass();
    $display("test bypass: test_mode takes the reset synchronizers out");

    // Functional mode: the core reset pin needs two clk edges to act
    @(negedge clk);
    rst_n = 1'b0;
    #1;
    if (dut.u_east.core_rst_n !== 1'b1) begin
      fail("core reset acted without its synchronizer in functional mode");
    end
    rst_n = 1'b1;
    @(posedge clk);

    // Test mode: both pins act at once
    @(negedge clk);
    test_mode = 1'b1;
    rst_n = 1'b0;
    #1;
    if (dut.u_east.core_rst_n !== 1'b0) begin
      fail("core reset pin does not act directly in test mode");
    end
    rst_n = 1'b1;
    #1;
    if (dut.u_east.core_rst_n !== 1'b1) begin
      fail("core reset pin does not release directly in test mode");
    end
    smp_rst_n = 1'b0;
    #1;
    if (dut.u_west.smp_rst_n_sync !== 1'b0) begin
      fail("sample reset pin does not act directly in test mode");
    end
    smp_rst_n = 1'b1;
    #1;
    if (dut.u_west.smp_rst_n_sync !== 1'b1) begin
      fail("sample reset pin does not release directly in test mode");
    end
    test_mode = 1'b0;
    core_spans.push_back('{$time - 4, $time});

    // The pulses above were shorter than a cycle, so start both sides cleanly
    fork
      core_reset(16);
      smp_reset(4);
    join
    wait_link_credits();
    restart_bookkeeping();
  endtask

  task automatic test_packets();
    flit_t packet [$];
    $display("test packets: random configuration traffic");
    rx_throttle = 70;
    for (int i = 0; i < 80; i++) begin
      random_packet(packet);
      send_packet(packet, 1'b1);
      if (random_range(0, 3) == 0) begin
        repeat (random_range(1, 20)) @(posedge clk);
      end
    end
    settle(40);
    finish_slot_writes("packets");
    $display("  packets: %0d configuration words checked", cfg_words_checked);
    rx_throttle = 100;
  endtask

  task automatic test_malformed();
    flit_t packet [$];
    $display("test malformed: short, long, empty and foreign packets");
    // Header alone asking for stop and start
    build_packet(packet, slot_header(3, 17, 9'd0, 1'b1, 1'b1), 0);
    send_packet(packet, 1'b1);
    // Missing flits: no start
    build_packet(packet, slot_header(5, 100, 9'h1ff, 1'b1, 1'b1), 4);
    send_packet(packet, 1'b1);
    // Extra flits: parts written, no start
    build_packet(packet, slot_header(0, 1, 9'h011, 1'b1, 1'b0), 5);
    send_packet(packet, 1'b1);
    // Mask names parts but the header is last
    build_packet(packet, slot_header(7, 127, 9'h100, 1'b1, 1'b1), 0);
    send_packet(packet, 1'b1);
    // Exact packet with every part
    build_packet(packet, slot_header(6, 64, 9'h1ff, 1'b1, 1'b1), 9);
    send_packet(packet, 1'b1);
    // Unknown types, one longer than the receive buffer
    build_packet(packet, {4'd0, 60'(random64())}, 0);
    send_packet(packet, 1'b1);
    build_packet(packet, {4'd15, 60'(random64())}, 37);
    send_packet(packet, 1'b1);
    build_packet(packet, {4'd3, 60'(slot_header(2, 2, 9'h1ff, 1'b1, 1'b1))}, 9);
    send_packet(packet, 1'b1);
    // Band select with trailing flits
    build_packet(packet, band_header(4, 2), 3);
    send_packet(packet, 1'b1);
    // A well-formed packet straight after
    build_packet(packet, slot_header(1, 5, 9'h0c0, 1'b1, 1'b1), 2);
    send_packet(packet, 1'b1);
    settle(40);
    finish_slot_writes("malformed");
  endtask

  function automatic void flood_updates(input int count);
    for (int i = 0; i < count; i++) begin
      update_queue.push_back('{0, 3'(random32()), 7'(random32()), random64(), random64()});
    end
  endfunction

  task automatic test_credits();
    flit_t packet [$];
    int pops_before;
    int pulses_before;
    bit starved;
    $display("test credits: receive buffer full while the arbiter serves updates");
    pops_before = head_pops;
    pulses_before = rx_credit_pulses;
    flood_updates(60);
    repeat (3) @(posedge clk);
    for (int i = 0; i < 3; i++) begin
      build_packet(packet, slot_header(i, 10 + i, 9'h1ff, 1'b1, 1'b1), 9);
      send_packet(packet, 1'b1);
    end
    starved = 1'b0;
    repeat (60) begin
      @(posedge clk);
      if ((rx_credits == 0) && (rx_queue.size() != 0)) begin
        starved = 1'b1;
      end
      if (rx_credit_pulses - pulses_before > head_pops - pops_before) begin
        fail("receive credit returned before its flit left the buffer");
      end
    end
    if (!starved) begin
      fail("receive buffer never filled while the parser waited");
    end
    settle(40);
    finish_slot_writes("credits");
    if (rx_credit_pulses - pulses_before != head_pops - pops_before) begin
      fail($sformatf("%0d credits returned for %0d flits read", rx_credit_pulses - pulses_before, head_pops - pops_before));
    end
    $display("  credits: %0d flits read, %0d credits returned", head_pops - pops_before, rx_credit_pulses - pulses_before);
  endtask

  task automatic drop_peer(input int cycles);
    nav_peer_up <= 1'b0;
    repeat (cycles) @(posedge clk);
    nav_peer_up <= 1'b1;
  endtask

  task automatic test_receive_drop();
    flit_t packet [$];
    flit_t partial [$];
    $display("test receive_drop: link drop in the middle of a packet");

    // Parser already inside the packet: stop and three parts, no start
    build_packet(packet, slot_header(2, 33, 9'h1ff, 1'b1, 1'b1), 9);
    partial = packet[0:3];
    foreach (partial[i]) begin
      rx_queue.push_back(partial[i]);
    end
    expected_cfg[2].push_back('{7'd33, 4'd9, 1'b0, 64'd0});
    for (int p = 0; p < 3; p++) begin
      expected_cfg[2].push_back('{7'd33, 4'(p), 1'b0, packet[p + 1].data});
    end
    repeat (30) @(posedge clk);
    if (!dut.u_east.u_parser.state[0]) begin
      fail("parser not waiting for parts before the drop");
    end
    drop_peer(6);
    repeat (3) @(posedge clk);
    if (dut.u_east.u_parser.state != 2'd0) begin
      fail("parser did not abandon the cut packet");
    end
    build_packet(packet, slot_header(2, 34, 9'h003, 1'b1, 1'b0), 2);
    send_packet(packet, 1'b1);
    settle(40);
    finish_slot_writes("receive_drop read");

    // Packet still unread in the buffer while the arbiter is busy
    flood_updates(70);
    repeat (3) @(posedge clk);
    build_packet(packet, slot_header(4, 40, 9'h006, 1'b1, 1'b1), 2);
    send_packet(packet, 1'b1);
    build_packet(packet, slot_header(4, 41, 9'h1ff, 1'b1, 1'b1), 9);
    partial = packet[0:2];
    foreach (partial[i]) begin
      rx_queue.push_back(partial[i]);
    end
    repeat (25) @(posedge clk);
    if (!dut.u_east.upd_valid) begin
      fail("arbiter no longer busy when the link dropped");
    end
    drop_peer(6);
    build_packet(packet, slot_header(4, 42, 9'h001, 1'b1, 1'b1), 1);
    send_packet(packet, 1'b1);
    settle(40);
    finish_slot_writes("receive_drop unread");

    // Drop at a random point, with only a prefix of the cut packet allowed
    for (int round = 0; round < 4; round++) begin
      rx_throttle = 40;
      build_packet(packet, slot_header(6, 50 + round, 9'h1ff, 1'b1, 1'b1), 9);
      partial = packet[0:6];
      foreach (partial[i]) begin
        rx_queue.push_back(partial[i]);
      end
      model_packet(packet);
      void'(expected_cfg[6].pop_back());
      prefix_only[6] = 1'b1;
      // Cut the packet only once the router has started it
      while (rx_queue.size() == partial.size()) begin
        @(posedge clk);
      end
      repeat (random_range(0, 20)) @(posedge clk);
      drop_peer(5);
      rx_throttle = 100;
      settle(20);
      finish_slot_writes($sformatf("receive_drop random %0d", round));
      build_packet(packet, slot_header(6, 60 + round, 9'h081, 1'b1, 1'b1), 2);
      send_packet(packet, 1'b1);
      settle(40);
      finish_slot_writes($sformatf("receive_drop after %0d", round));
    end
  endtask

  task automatic test_arbiter();
    flit_t packet [$];
    int contention_start;
    $display("test arbiter: updates against configuration words");
    contention_start = contention;
    for (int i = 0; i < 40; i++) begin
      update_queue.push_back('{cycle + 8 * i + random_range(0, 7), 3'(random32()), 7'(random32()), random64(), random64()});
    end
    for (int i = 0; i < 40; i++) begin
      random_packet(packet);
      send_packet(packet, 1'b1);
    end
    settle(40);
    finish_slot_writes("arbiter");
    if (contention - contention_start < 10) begin
      fail($sformatf("only %0d cycles of contention between updates and configuration", contention - contention_start));
    end
    $display("  arbiter: %0d cycles with both waiting", contention - contention_start);
  endtask

  task automatic test_dump();
    int leave;
    int arrive;
    int upd_cycle;
    int write_cycle;
    $display("test dump: all eight clusters dumping at once");
    tx_policy = 1;
    auto_update = 1'b1;
    engine_latency = 0;

    // Latency of one record from the farthest column, and of its update
    for (int c = 0; c < 8; c++) begin
      dump_start[c].delete();
    end
    update_valid_cycle.delete();
    queue_record(0);
    wait_dumps_drained();
    leave = dump_start[0][0];
    arrive = -1;
    for (int k = chain_checked; k < chain_log.size(); k++) begin
      if (chain_log[k].data[29:0] == dumped[0][0][29:0]) begin
        arrive = chain_log[k].cycle;
      end
    end
    upd_cycle = update_valid_cycle[0];
    write_cycle = -1;
    foreach (sw_log[0][k]) begin
      if (sw_log[0][k].update && (sw_log[0][k].part == 4'd7) && (sw_log[0][k].cycle >= upd_cycle)) begin
        write_cycle = sw_log[0][k].cycle;
        break;
      end
    end
    $display("  dump: cluster 0 to engine %0d cycles, update to cluster 0 part 7 %0d cycles", arrive - leave, write_cycle - upd_cycle);
    if (arrive - leave != 4) begin
      fail($sformatf("dump chain latency from column 0 is %0d cycles", arrive - leave));
    end
    if (write_cycle - upd_cycle != 6) begin
      fail($sformatf("update reaches cluster 0 after %0d cycles", write_cycle - upd_cycle));
    end
    check_chain("dump single");

    // Eight clusters at once
    for (int c = 0; c < 8; c++) begin
      dump_enable[c] = 1'b0;
    end
    for (int r = 0; r < 6; r++) begin
      for (int c = 0; c < 8; c++) begin
        queue_record(c);
      end
    end
    @(posedge clk);
    for (int c = 0; c < 8; c++) begin
      dump_enable[c] = 1'b1;
    end
    wait_dumps_drained();
    settle(40);
    check_chain("dump all");
    finish_slot_writes("dump updates");
    if (refused_events != 0) begin
      fail($sformatf("transmit path refused %0d records while credits were plentiful", refused_events));
    end
    check_transmit("dump transmit");
    $display("  dump: %0d updates delivered so far", updates_seen);
  endtask

  task automatic test_transmit();
    int window_first;
    int saturated;
    $display("test transmit: credits, drops and link drop mid-record");
    auto_update = 1'b1;
    engine_latency = 6;

    // Scarce credits
    tx_policy = 2;
    tx_interval = 6;
    for (int r = 0; r < 4; r++) begin
      for (int c = 0; c < 8; c++) begin
        queue_record(c);
      end
    end
    wait_dumps_drained();
    tx_policy = 1;
    repeat (300) @(posedge clk);
    check_chain("transmit scarce");
    check_transmit("transmit scarce");

    // Credits withheld past the count's limit
    window_first = tx_records.size();
    tx_policy = 0;
    for (int r = 0; r < 34; r++) begin
      for (int c = 0; c < 8; c++) begin
        queue_record(c);
      end
    end
    wait_dumps_drained();
    tx_policy = 1;
    repeat (100) @(posedge clk);
    for (int c = 0; c < 8; c++) begin
      queue_record(c);
    end
    wait_dumps_drained();
    repeat (200) @(posedge clk);
    check_chain("transmit withheld");
    check_transmit("transmit withheld");
    saturated = -1;
    for (int k = window_first; k + 1 < tx_records.size(); k++) begin
      if ((tx_records[k].data[52:45] == 8'hff) && (saturated < 0)) begin
        saturated = k;
      end
    end
    if ((saturated < 0) || (tx_records[saturated + 1].data[52:45] != 8'd0)) begin
      fail("no record carried the saturated count of 255 drops followed by one with none");
    end

    // Link drop in the middle of records
    for (int round = 0; round < 3; round++) begin
      int waited;
      tx_policy = 2;
      tx_interval = 3;
      for (int c = 0; c < 8; c++) begin
        queue_record(c);
      end
      waited = 0;
      while ((tx_flits < 3) && (waited < 2000)) begin
        @(posedge clk);
        waited++;
      end
      drop_peer(8 + round);
      tx_policy = 1;
      wait_dumps_drained();
      repeat (300) @(posedge clk);
      check_chain($sformatf("transmit drop %0d", round));
      check_transmit($sformatf("transmit drop %0d", round));
    end
    settle(40);
    finish_slot_writes("transmit updates");
  endtask

  // Main sequence
  initial begin
    #1;
    if (!$value$plusargs("test=%s", test)) begin
      test = "all";
    end
    $display("spine testbench: seed %0d, test %s", seed, test);
    rst_n = 1'b0;
    smp_rst_n = 1'b0;
    smp_pin_last = 1'b0;
    nav_rx_valid = 1'b0;
    nav_rx_last = 1'b0;
    nav_rx_data = 64'd0;
    nav_tx_credit = 1'b0;
    nav_peer_up = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 35'd0;
    rx_throttle = 100;
    tx_policy = 1;
    tx_interval = 4;
    tx_window = 12;
    auto_update = 1'b0;
    engine_latency = 8;
    for (int c = 0; c < 8; c++) begin
      dump_enable[c] = 1'b1;
    end
    core_spans.push_back('{0, NEVER});
    smp_spans.push_back('{0, NEVER});

    // Release both resets in a random order
    fork
      begin
        repeat (random_range(16, 120)) @(posedge clk);
        rst_n <= 1'b1;
        core_spans[0].stop = $time;
      end
      begin
        repeat (random_range(4, 8)) @(negedge smp_clk);
        smp_rst_n = 1'b1;
        smp_spans[0].stop = $time;
      end
    join
    nav_peer_up <= 1'b1;
    repeat (10) @(posedge clk);
    if (scan_out[34:32] != 3'd0) begin
      fail("spine scan outputs not tied low");
    end

    if (selected("samples")) begin
      test_samples();
    end
    if (selected("sample_reset")) begin
      test_sample_reset();
    end
    if (selected("core_reset")) begin
      test_core_reset();
    end
    if (selected("both_resets")) begin
      test_both_resets();
    end
    test_link();
    if (selected("bypass")) begin
      test_bypass();
    end
    if (selected("packets")) begin
      test_packets();
    end
    if (selected("malformed")) begin
      test_malformed();
    end
    if (selected("credits")) begin
      test_credits();
    end
    if (selected("receive_drop")) begin
      test_receive_drop();
    end
    if (selected("arbiter")) begin
      test_arbiter();
    end
    if (selected("dump")) begin
      test_dump();
    end
    if (selected("transmit")) begin
      test_transmit();
    end

    // Whole run: every word set seen by every cluster
    check_samples(0, -1, "whole run");
    if (errors == 0) begin
      $display("SPINE PASS (seed %0d, %0d cycles)", seed, cycle);
    end else begin
      $display("SPINE FAIL (seed %0d, %0d errors)", seed, errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(2_000_000_000);
    $display("SPINE FAIL (watchdog at cycle %0d)", cycle);
    $finish;
  end

endmodule
