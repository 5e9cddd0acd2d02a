// Spadefish-CORR top testbench

`timescale 1ns/1ps

module spadefish_corr_tb;

`include "corr_tb_common.svh"

  localparam real SMP_PERIOD_NS = 16.0;
  localparam real SMP_FIRST_EDGE_NS = 8.37;
  localparam int RX_CREDITS = 16;
  localparam int WAIT_LIMIT = 600000;
  localparam longint RUN_LIMIT = 3000000;
  localparam logic [31:0] CAL_OMEGA = 32'h06EB_3E45;
  localparam logic [63:0] CAL_PART5 = {30'd0, 4'b0001, 10'd0, 10'h155, 10'h3FF};
  localparam logic [63:0] CAL_PART8 = {4'd0, 16'd1024, 4'd0, 4'd0, 4'd0, 4'd0, 10'h155, 2'd0, 8'd64, 8'd32};
  localparam int CAL_SAMPLES = 64;
  // Sample index 0 is the value at the third rising edge of smp_clk after smp_rst_n rises
  localparam int SAMPLE_ZERO_EDGE = 2;
  // The synchronized sample reset rises at the second rising smp_clk edge after smp_rst_n. The restart
  // marker then passes the core's two synchronizer stages, its edge detector and broadcast register, the
  // four column stages and each cluster's input register, which these cycles cover with margin.
  localparam int MARKER_CYCLES = 16;

  real period_ns;

  // Ports
  logic clk;
  logic rst_n;
  logic smp_clk;
  logic smp_rst_n;
  logic [11:0] smp_data;
  logic nav_rx_valid;
  logic nav_rx_last;
  logic [63:0] nav_rx_data;
  logic nav_rx_credit;
  logic nav_tx_valid;
  logic nav_tx_last;
  logic [63:0] nav_tx_data;
  logic nav_tx_credit;
  logic nav_link_up;
  logic nav_peer_up;
  logic scan_en;
  logic test_mode;
  logic [37:0] scan_in;
  logic [37:0] scan_out;

  spadefish_corr dut (
    .clk(clk),
    .rst_n(rst_n),
    .smp_clk(smp_clk),
    .smp_rst_n(smp_rst_n),
    .smp_data(smp_data),
    .nav_rx_valid(nav_rx_valid),
    .nav_rx_last(nav_rx_last),
    .nav_rx_data(nav_rx_data),
    .nav_rx_credit(nav_rx_credit),
    .nav_tx_valid(nav_tx_valid),
    .nav_tx_last(nav_tx_last),
    .nav_tx_data(nav_tx_data),
    .nav_tx_credit(nav_tx_credit),
    .nav_link_up(nav_link_up),
    .nav_peer_up(nav_peer_up),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Take the clk period from +clk_ns where a run sets its own, else from +period_ns
  function automatic real clock_period();
    real value;
    if (!$value$plusargs("period_ns=%f", value)) value = 0.9259;
    void'($value$plusargs("clk_ns=%f", value));
    return value;
  endfunction

  // Clocks
  initial begin
    clk = 1'b0;
    period_ns = clock_period();
    forever #(period_ns / 2.0) clk = ~clk;
  end

  longint smp_edges;
  initial begin
    smp_clk = 1'b0;
    smp_edges = 0;
    smp_data = 12'h000;
    #(SMP_FIRST_EDGE_NS - SMP_PERIOD_NS / 2.0);
    forever begin
      smp_data = samples[smp_edges % STREAM_LENGTH];
      #(SMP_PERIOD_NS / 2.0) smp_clk = 1'b1;
      smp_edges++;
      #(SMP_PERIOD_NS / 2.0) smp_clk = 1'b0;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  // Router model. Its outputs reach the pins, and the pins reach it, through WIRE register stages
  // each way. With the router's own input register that is the 6 cycles of wire and router that the
  // 8-cycle minimum low time of nav_peer_up leaves after the bank's 2, so drops of exactly 8 cycles
  // test the bank's side of that budget.
  localparam int WIRE = 3;

  typedef struct {
    logic [63:0] data;
    bit last;
    bit first;
    int packet;
    int slot_id;
    bit race_write;
    int abort_after;
    int abort_low;
  } flit_t;

  // Router ports before the wires, and the bank's outputs as the router sees them
  logic r_rx_valid;
  logic r_rx_last;
  logic [63:0] r_rx_data;
  logic r_peer_up;
  logic r_tx_credit;
  logic [67:0] to_bank [WIRE-1];
  logic [67:0] from_bank [WIRE];
  logic s_rx_credit;
  logic s_link_up;
  logic s_tx_valid;
  logic s_tx_last;
  logic [63:0] s_tx_data;

  flit_t rx_queue[$];
  int rx_credits;
  int rx_gap_percent;
  int packets_queued;
  int packet_flits_sent;
  bit packet_open;
  int link_drops;
  int peer_hold;
  int peer_pulse_request;
  bit rx_was_up;
  int rx_up_pulses;
  int rx_quiet_after_up;
  int rx_quiet_left;
  int rx_flits_sent;

  // Router: transmit flits from the bank
  int tx_depth;
  int tx_delay;
  bit tx_withhold;
  int tx_grants_pending;
  int tx_bank_credits;
  longint tx_returns[$];
  logic [63:0] tx_words [10];
  int tx_count;
  real tx_header_ns;
  int truncated_records;
  int wire_lost_records;
  int wire_flits;
  int wire_carried;
  int peer_low_cycles;
  bit link_was_up;
  int expect_drops_mode;
  int expect_drops_value;

  initial begin
    nav_rx_valid = 1'b0;
    nav_rx_last = 1'b0;
    nav_rx_data = 64'd0;
    nav_tx_credit = 1'b0;
    nav_peer_up = 1'b1;
    r_rx_valid = 1'b0;
    r_rx_last = 1'b0;
    r_rx_data = 64'd0;
    r_peer_up = 1'b1;
    r_tx_credit = 1'b0;
    for (int i = 0; i < WIRE - 1; i++) to_bank[i] = {1'b0, 1'b0, 64'd0, 1'b1, 1'b0};
    for (int i = 0; i < WIRE; i++) from_bank[i] = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    rx_credits = 0;
    rx_gap_percent = 0;
    packets_queued = 0;
    packet_flits_sent = 0;
    packet_open = 0;
    peer_hold = 0;
    peer_pulse_request = 0;
    rx_was_up = 0;
    rx_up_pulses = 0;
    rx_quiet_after_up = 0;
    rx_quiet_left = 0;
    rx_flits_sent = 0;
    tx_depth = 32;
    tx_delay = 4;
    tx_withhold = 0;
    tx_grants_pending = 0;
    tx_bank_credits = 0;
    tx_count = 0;
    truncated_records = 0;
    wire_lost_records = 0;
    wire_flits = 0;
    wire_carried = 0;
    peer_low_cycles = 0;
    link_was_up = 0;
    link_drops = 0;
    expect_drops_mode = 0;
    expect_drops_value = 0;
  end

  // Wires between the router and the pins
  always @(posedge clk) begin
    to_bank[0] <= {r_rx_valid, r_rx_last, r_rx_data, r_peer_up, r_tx_credit};
    for (int i = 1; i < WIRE - 1; i++) to_bank[i] <= to_bank[i - 1];
    {nav_rx_valid, nav_rx_last, nav_rx_data, nav_peer_up, nav_tx_credit} <= to_bank[WIRE - 2];
    from_bank[0] <= {nav_rx_credit, nav_link_up, nav_tx_valid, nav_tx_last, nav_tx_data};
    for (int i = 1; i < WIRE; i++) from_bank[i] <= from_bank[i - 1];
  end

  assign {s_rx_credit, s_link_up, s_tx_valid, s_tx_last, s_tx_data} = from_bank[WIRE - 1];

  // Drop the partial packet at the router's end when the link goes down
  function automatic void discard_partial_rx();
    if (packet_open) begin
      while (rx_queue.size() > 0 && !rx_queue[0].first) void'(rx_queue.pop_front());
      packet_open = 0;
      packet_flits_sent = 0;
    end
  endfunction

  always @(posedge clk) begin
    bit up;
    flit_t f;
    up = s_link_up && r_peer_up;
    r_rx_valid <= 1'b0;
    r_rx_last <= 1'b0;

    // Hold nav_peer_up low for an exact number of cycles; nothing is sent in the cycle it falls
    if (peer_pulse_request > 0) begin
      up = 0;
      r_peer_up <= 1'b0;
      peer_hold = peer_pulse_request;
      peer_pulse_request = 0;
      link_drops++;
      $display("%0.1f ns: nav_peer_up 0 for %0d cycles", $realtime, peer_hold);
    end else if (peer_hold > 0) begin
      peer_hold--;
      if (peer_hold == 0) r_peer_up <= 1'b1;
    end

    // Receive credits, once the first reset has acted on the outputs
    if (cycle >= 12) begin
      if (!up) begin
        if (rx_credits != 0 || packet_open) discard_partial_rx();
        rx_credits = 0;
        rx_was_up = 0;
      end else begin
        if (!rx_was_up) begin
          rx_up_pulses = 0;
          rx_quiet_left = rx_quiet_after_up;
        end else if (rx_quiet_left > 0) begin
          rx_quiet_left--;
          if (rx_quiet_left == 0) begin
            $display("%0.1f ns: %0d receive credits granted in the %0d cycles after the link came up", $realtime,
                     rx_up_pulses, rx_quiet_after_up);
            rx_quiet_after_up = 0;
          end
        end
        rx_was_up = 1;
        if (s_rx_credit) begin
          rx_credits++;
          rx_up_pulses++;
          if (rx_credits > RX_CREDITS) fail($sformatf("the bank granted %0d receive credits", rx_credits));
        end
      end
      if (!s_link_up && s_rx_credit) fail("receive credit while nav_link_up is low");
    end

    // Receive flits, with random gaps
    if (cycle >= 12 && up && rx_was_up && rx_quiet_left == 0 && rx_credits > 0 && rx_queue.size() > 0 &&
        (rx_gap_percent == 0 || $urandom_range(99) >= rx_gap_percent)) begin
      f = rx_queue.pop_front();
      rx_flits_sent++;
      r_rx_valid <= 1'b1;
      r_rx_last <= f.last;
      r_rx_data <= f.data;
      rx_credits--;
      packet_open = !f.last;
      packet_flits_sent = f.last ? 0 : packet_flits_sent + 1;
      if (f.last && f.race_write) last_write_ns[f.slot_id] = $realtime;
      if (verbose && f.last && f.race_write)
        $display("%0.1f ns: racing write to cluster %0d slot %0d", $realtime, f.slot_id / 128, f.slot_id % 128);

      // Drop the link in the middle of this packet, for a set time or until the script raises it
      if (f.abort_after != 0 && packet_flits_sent == f.abort_after) begin
        r_peer_up <= 1'b0;
        peer_hold = f.abort_low;
        discard_partial_rx();
        link_drops++;
        $display("%0.1f ns: nav_peer_up 0 after %0d flits of a receive packet", $realtime, f.abort_after);
      end
    end
  end

  // Transmit credits and flits
  always @(posedge clk) begin
    bit up;
    up = s_link_up && r_peer_up;
    if (r_peer_up) peer_low_cycles = 0;
    else peer_low_cycles++;
    r_tx_credit <= 1'b0;
    if (cycle < 12) begin
      tx_count = 0;
    end else if (!up) begin
      if (link_was_up) begin
        tx_bank_credits = 0;
        tx_grants_pending = 0;
        tx_returns.delete();
        if (tx_count != 0) begin
          truncated_records++;
          $display("%0.1f ns: link down in the middle of a transmit record after %0d flits", $realtime, tx_count);
        end
        wire_flits = tx_count;
        wire_carried = int'(tx_words[0][52:45]);
      end
      link_was_up = 0;
    end else begin
      if (!link_was_up) begin
        tx_grants_pending += tx_depth;
        tx_count = 0;
        wire_flits = 0;
      end
      link_was_up = 1;
      if (tx_grants_pending > 0) begin
        r_tx_credit <= 1'b1;
        tx_grants_pending--;
        tx_bank_credits++;
      end else if (!tx_withhold && tx_returns.size() > 0 && tx_returns[0] <= longint'(cycle)) begin
        void'(tx_returns.pop_front());
        r_tx_credit <= 1'b1;
        tx_bank_credits++;
      end
    end

    if (s_tx_valid && cycle >= 12) begin
      if (!up) begin
        // Flits the bank sent before it saw the drop still arrive. A record whose last flit left the
        // bank is lost on the wire, and the router counts it, with the drops that its header carried.
        if (!s_link_up || peer_low_cycles > 8) fail("transmit flit while the link is down");
        if (wire_flits == 0) wire_carried = int'(s_tx_data[52:45]);
        wire_flits++;
        if (s_tx_last) begin
          wire_lost_records++;
          drops_reported += longint'(1 + wire_carried);
          $display("%0.1f ns: a transmit record carrying %0d dropped records was lost on the wire", $realtime,
                   wire_carried);
          wire_flits = 0;
        end
        tx_count = 0;
      end else begin
        if (tx_bank_credits <= 0) fail("transmit flit without a credit");
        tx_bank_credits--;
        tx_returns.push_back(longint'(cycle) + tx_delay);
        if (tx_count == 0) begin
          tx_header_ns = $realtime;
          if (s_tx_data[63:60] != 4'd1) fail($sformatf("transmit record starts with %016h, not a header", s_tx_data));
          check_expected_drops(int'(s_tx_data[52:45]));
        end
        tx_words[tx_count] = s_tx_data;
        tx_count++;
        if (s_tx_last != (tx_count == 10)) begin
          fail($sformatf("nav_tx_last is %0d on flit %0d of a record", s_tx_last, tx_count));
          tx_count = 0;
        end else if (tx_count == 10) begin
          tx_count = 0;
          process_record(tx_words, tx_header_ns);
        end
      end
    end
  end

  // The dropped count that the next header must carry: exactly or at least a value
  function automatic void check_expected_drops(int carried);
    if (expect_drops_mode == 0) return;
    $display("%0.1f ns: header carries %0d dropped records, %s %0d expected", $realtime, carried,
             (expect_drops_mode == 1) ? "exactly" : "at least", expect_drops_value);
    if (expect_drops_mode == 1 && carried != expect_drops_value)
      fail($sformatf("header carries %0d dropped records, exactly %0d expected", carried, expect_drops_value));
    if (expect_drops_mode == 2 && carried < expect_drops_value)
      fail($sformatf("header carries %0d dropped records, at least %0d expected", carried, expect_drops_value));
    expect_drops_mode = 0;
  endfunction

  // Calibration of the sample index
  bit calibrating;
  int calibrations_open;
  int calibration_id;
  bit calibration_done;
  logic [63:0] calibration_words [10];
  int d_latency;
  bit d_known;
  longint release_smp;
  longint release_core;
  real release_smp_ns;
  real release_core_ns;
  longint word_grid;
  bit epoch_core_type;
  longint previous_p0;

  function automatic void process_record(logic [63:0] words [10], real header_ns);
    int id;
    int skipped;
    int entry;
    int e;
    int rc;
    bit matched;
    id = int'(words[0][39:37]) * 128 + int'(words[0][36:30]);
    records_checked++;
    if (verbose) $display("%0.1f ns: record cluster %0d slot %0d index %0d", header_ns, id / 128, id % 128,
                          words[0][29:0]);
    drops_reported += longint'(words[0][52:45]);
    if (words[0][52:45] == 8'hFF) drops_saturated++;
    if (calibrating && id == calibration_id) begin
      for (int w = 0; w < 10; w++) calibration_words[w] = words[w];
      calibration_done = 1;
      return;
    end
    if (check_forbidden(id, words)) return;
    if (!set_armed[id] && !old_present[id]) begin
      fail($sformatf("record from cluster %0d slot %0d, which the bench never started", id / 128, id % 128));
      report_mismatch(id, words);
      return;
    end
    matched = 0;
    e = -1;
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
      fail($sformatf("record from cluster %0d slot %0d matches no expected record", id / 128, id % 128));
      report_mismatch(id, words);
      return;
    end
    drops_skipped += longint'(skipped);
    check_stopped(id, header_ns);

    // Restart count of the record's epoch, even for a record sent after the marker that ended it
    rc = int'(words[0][43:40]);
    if (!epoch_rc_known[e]) begin
      // Both resets released close together may or may not send the marker
      if (rc < epoch_rc[e] || rc > epoch_rc[e] + 1)
        fail($sformatf("restart count %0d, expected %0d or %0d", rc, epoch_rc[e], epoch_rc[e] + 1));
      epoch_rc[e] = rc;
      epoch_rc_known[e] = 1;
      $display("%0.1f ns: epoch %0d has restart count %0d", $realtime, e, rc);
    end else if (rc != epoch_rc[e]) begin
      fail($sformatf("cluster %0d slot %0d: restart count %0d, expected %0d", id / 128, id % 128, rc, epoch_rc[e]));
    end
  endfunction

  // Queue a packet toward the bank
  function automatic void queue_packet(logic [63:0] flits [$], int slot_id, bit race_write, int abort_after,
                                      int abort_low = 0);
    flit_t f;
    for (int i = 0; i < flits.size(); i++) begin
      f.data = flits[i];
      f.last = (i == flits.size() - 1);
      f.first = (i == 0);
      f.packet = packets_queued;
      f.slot_id = slot_id;
      f.race_write = race_write;
      f.abort_after = abort_after;
      f.abort_low = abort_low;
      rx_queue.push_back(f);
    end
    packets_queued++;
  endfunction

  function automatic logic [63:0] config_header(int cluster, int slot, logic [8:0] mask, bit start, bit stop);
    logic [63:0] h;
    h = 64'd0;
    h[63:60] = 4'd1;
    h[59:57] = cluster[2:0];
    h[56:50] = slot[6:0];
    h[49:41] = mask;
    h[40] = start;
    h[39] = stop;
    return h;
  endfunction

  function automatic logic [63:0] band_header(int cluster, int band);
    logic [63:0] h;
    h = 64'd0;
    h[63:60] = 4'd2;
    h[59:57] = cluster[2:0];
    h[1:0] = band[1:0];
    return h;
  endfunction

  // Carrier table
  function automatic int cos_table(int k);
    int table_values [16] = '{3, 2, 2, 1, -1, -2, -2, -3, -3, -2, -2, -1, 1, 2, 2, 3};
    return table_values[k];
  endfunction

  function automatic int sin_table(int k);
    int table_values [16] = '{1, 2, 2, 3, 3, 2, 2, 1, -1, -2, -2, -3, -3, -2, -2, -1};
    return table_values[k];
  endfunction

  function automatic int sample_value(logic [1:0] code);
    case (code)
      2'b00: return 1;
      2'b01: return 3;
      2'b10: return -1;
      default: return -3;
    endcase
  endfunction

  function automatic void calibration_sums(longint p0, int band, output int sum_i, output int sum_q);
    logic [31:0] theta;
    logic [3:0] nibble;
    int i_value;
    int q_value;
    int k;
    sum_i = 0;
    sum_q = 0;
    theta = 32'd0;
    for (int i = 0; i < CAL_SAMPLES; i++) begin
      nibble = samples[(p0 + i) % STREAM_LENGTH][4 * band +: 4];
      i_value = sample_value(nibble[3:2]);
      q_value = sample_value(nibble[1:0]);
      k = int'(theta[31:28]);
      sum_i += i_value * cos_table(k) + q_value * sin_table(k);
      sum_q += q_value * cos_table(k) - i_value * sin_table(k);
      theta = theta + CAL_OMEGA;
    end
  endfunction

  function automatic logic [20:0] acc21(int value);
    logic [31:0] v;
    v = value;
    return v[20:0];
  endfunction

  // The calibration slot starts at sample index 0 with its count CAL_SAMPLES short of its length,
  // so its first record comes after CAL_SAMPLES samples and fixes the stream position of index 0
  task automatic calibrate(int cluster, int slot, int band, bit stopped);
    logic [63:0] flits [$];
    logic [63:0] part6;
    logic [255:0] expected_a;
    logic [63:0] expected_part4;
    logic [63:0] expected_part5;
    int sum_i;
    int sum_q;
    int match_count;
    longint found;
    longint low;
    longint high;
    int waited;
    int rc;
    int e;
    bit core_type;

    e = epoch;
    core_type = epoch_core_type;
    if (core_type) begin
      low = release_core - 48;
      high = release_core + 16;
    end else begin
      low = release_smp;
      high = release_smp + 24;
    end
    if (low < 0) low = 0;
    part6 = {32'd0, CAL_OMEGA};
    flits.push_back(config_header(cluster, slot, 9'h1FF, !stopped, 1'b1));
    for (int p = 0; p < 3; p++) flits.push_back(64'd0);
    flits.push_back(64'(1024 - CAL_SAMPLES) << 18);
    flits.push_back(64'd0);
    flits.push_back(CAL_PART5);
    flits.push_back(part6);
    flits.push_back(64'd0);
    flits.push_back(CAL_PART8);
    calibration_id = cluster * 128 + slot;
    calibration_done = 0;
    calibrating = 1;
    queue_packet(flits, calibration_id, 0, 0);
    waited = 0;
    while (!calibration_done) begin
      @(posedge clk);
      waited++;
      if (waited > wait_limit() || epoch != e) begin
        fail((epoch != e) ? "a reset came before the calibration record" : "no calibration record");
        calibrating = 0;
        return;
      end
    end
    calibrating = 0;

    // Stop the calibration slot before its next integration
    flits.delete();
    flits.push_back(config_header(cluster, slot, 9'h000, 1'b0, 1'b1));
    queue_packet(flits, calibration_id, 0, 0);

    // Fixed fields of the calibration record
    expected_part4 = {32'd0, CAL_OMEGA * CAL_SAMPLES};
    expected_part5 = CAL_PART5;
    expected_part5[63:34] = CAL_SAMPLES;
    if (calibration_words[0][29:0] != 30'(CAL_SAMPLES) || calibration_words[0][36:30] != slot[6:0] ||
        calibration_words[0][39:37] != cluster[2:0] || calibration_words[0][44] != 1'b0 ||
        calibration_words[0][63:53] != 11'h080 || calibration_words[5] != part6 || calibration_words[6] != 64'd0 ||
        calibration_words[7] != CAL_PART8 || calibration_words[8] != expected_part4 ||
        calibration_words[9] != expected_part5) begin
      fail("calibration record has wrong fixed fields");
      for (int w = 0; w < 10; w++) $display("  word %0d %016h", w, calibration_words[w]);
      $display("  expected header index %0d, words 5 to 9: %016h %016h %016h %016h %016h", CAL_SAMPLES, part6, 64'd0,
               CAL_PART8, expected_part4, expected_part5);
    end

    // Find the stream position of sample index 0: the predicted one, else a word start in the window.
    // Only on a mismatch is every position of the window tried, to show where the record belongs.
    match_count = 0;
    found = -1;
    for (int pass = 0; pass < 2 && match_count == 0; pass++) for (longint p0 = low; p0 <= high; p0++) begin
      if (pass == 0 && epoch_p0_known[e] && p0 != epoch_p0[e]) continue;
      if (pass == 0 && !epoch_p0_known[e] && ((p0 - word_grid) % 16 + 16) % 16 != 0) continue;
      calibration_sums(p0, band, sum_i, sum_q);
      expected_a = 256'd0;
      expected_a[20:0] = acc21(sum_i);
      expected_a[41:21] = acc21(sum_q);
      expected_a[62:42] = acc21(sum_i);
      expected_a[83:63] = acc21(sum_q);
      expected_a[104:84] = acc21(-sum_i);
      expected_a[125:105] = acc21(-sum_q);
      expected_a[146:126] = acc21(sum_i);
      expected_a[167:147] = acc21(sum_q);
      expected_a[188:168] = acc21(-sum_i);
      expected_a[209:189] = acc21(-sum_q);
      expected_a[225:210] = 16'd1024;
      if ({calibration_words[4], calibration_words[3], calibration_words[2], calibration_words[1]} == expected_a) begin
        if (pass == 1) $display("  the calibration record fits sample index 0 at stream position %0d", p0);
        match_count += (pass == 0) ? 1 : 100;
        found = p0;
      end
    end
    if (match_count != 1) begin
      fail($sformatf("calibration found %0d stream positions for sample index 0 between %0d and %0d", match_count, low,
                     high));
      for (int w = 1; w < 5; w++) $display("  word %0d %016h", w, calibration_words[w]);
      return;
    end
    if (epoch_p0_known[e] && found != epoch_p0[e])
      fail($sformatf("sample index 0 is at stream position %0d, predicted %0d", found, epoch_p0[e]));
    epoch_p0[e] = found;
    epoch_p0_known[e] = 1;

    // Check the position against the reset that began the epoch
    if (core_type) begin
      $display("%0.1f ns: sample index 0 at stream position %0d, %0d after the core reset ended", $realtime, found,
               found - release_core);
      if (((found - word_grid) % 16 + 16) % 16 != 0)
        fail($sformatf("sample index 0 at %0d is not on the packer's word grid (%0d mod 16)", found, word_grid % 16));
      if (found < release_core - 40 || found > release_core + 8)
        fail("sample index 0 is not the first word taken after the core reset");
    end else begin
      $display("%0.1f ns: sample index 0 at stream position %0d, %0d after the sample reset ended", $realtime, found,
               found - release_smp);
      if (found - release_smp != SAMPLE_ZERO_EDGE)
        fail($sformatf("sample index 0 is %0d samples after the sample reset, %0d expected", found - release_smp,
                       SAMPLE_ZERO_EDGE));
    end

    // Restart count
    rc = int'(calibration_words[0][43:40]);
    if (epoch_rc_known[e]) begin
      if (rc != epoch_rc[e]) fail($sformatf("restart count %0d, expected %0d", rc, epoch_rc[e]));
    end else begin
      if (rc < epoch_rc[e] || rc > epoch_rc[e] + 1)
        fail($sformatf("restart count %0d, expected %0d or %0d", rc, epoch_rc[e], epoch_rc[e] + 1));
      epoch_rc[e] = rc;
      epoch_rc_known[e] = 1;
    end
    $display("%0.1f ns: epoch %0d calibrated, restart count %0d", $realtime, e, epoch_rc[e]);
  endtask

  // Resets
  bit core_in_reset;
  longint core_reset_start;

  always @(posedge clk) begin
    if (core_in_reset && cycle > core_reset_start + 8) begin
      if (nav_link_up) fail("nav_link_up high during the core reset");
      if (nav_rx_credit) fail("nav_rx_credit during the core reset");
      if (nav_tx_valid) fail("nav_tx_valid during the core reset");
    end
  end

  // Core reset steps, asserted and released at falling clk edges
  task automatic begin_core_reset();
    rst_n = 1'b0;
    core_in_reset = 1;
    core_reset_start = cycle;
  endtask

  task automatic end_core_reset();
    @(negedge clk);
    rst_n = 1'b1;
    core_in_reset = 0;
    release_core = smp_edges;
    release_core_ns = $realtime;
  endtask

  // Release the sample reset, at a falling smp_clk edge
  task automatic end_sample_reset();
    smp_rst_n = 1'b1;
    release_smp = smp_edges;
    release_smp_ns = $realtime;
  endtask

  task automatic core_reset(int length, bit probe, int probe_cluster, int probe_slot, bit at_phase, int phase,
                            bit smp_too);
    longint edge_index;
    @(negedge clk);
    begin_core_reset();
    repeat (length) @(posedge clk);

    // Hold the core reset until a given phase of the packer's first word after a sample reset
    if (at_phase) begin
      if (smp_too) begin
        while (smp_rst_n == 1'b0) @(posedge clk);
        while (!d_known) @(posedge clk);
      end
      forever begin
        @(posedge smp_clk);
        edge_index = smp_edges - 1;
        if (((edge_index - (smp_too ? release_smp + d_latency : word_grid)) % 16 + 16) % 16 == phase) break;
      end
    end
    end_core_reset();

    // Access in the first cycle after the reset: a start packet and a transmit credit
    if (probe) begin
      nav_rx_valid = 1'b1;
      nav_rx_last = 1'b1;
      nav_rx_data = config_header(probe_cluster, probe_slot, 9'h000, 1'b1, 1'b0);
      nav_tx_credit = 1'b1;
      @(posedge clk);
    end
  endtask

  task automatic sample_reset(int length);
    @(negedge smp_clk);
    smp_rst_n = 1'b0;
    repeat (length) @(posedge smp_clk);
    @(negedge smp_clk);
    end_sample_reset();
  endtask

  // Assert both resets at one falling clk edge, the given number of clk edges after a rising smp_clk
  // edge. rst_n is released after core_length cycles, and smp_rst_n at the first falling smp_clk edge
  // at least smp_after cycles after that.
  task automatic resets_together(int core_length, int smp_after, int offset);
    real edge_ns;
    real start_ns;
    @(posedge smp_clk);
    edge_ns = $realtime;
    repeat (offset + 1) @(negedge clk);
    begin_core_reset();
    smp_rst_n = 1'b0;
    start_ns = $realtime;
    repeat (core_length) @(posedge clk);
    end_core_reset();
    repeat (smp_after) @(posedge clk);
    @(negedge smp_clk);
    end_sample_reset();
    $display("%0.1f ns: both resets asserted %0.2f ns after a rising smp_clk edge, smp_rst_n released %0.0f clk cycles after rst_n",
             $realtime, start_ns - edge_ns, (release_smp_ns - release_core_ns) / period_ns);
    if (release_smp_ns - start_ns < 4.0 * SMP_PERIOD_NS)
      fail("the script asks for a sample reset shorter than its minimum length");
  endtask

  // Hold smp_rst_n for smp_length smp_clk cycles and rst_n for core_length clk cycles, and release rst_n
  // in the last clk cycle before smp_rst_n
  task automatic resets_released_together(int core_length, int smp_length);
    real release_at;
    real first_edge_ns;
    real period;
    @(negedge smp_clk);
    smp_rst_n = 1'b0;
    release_at = $realtime + real'(smp_length) * SMP_PERIOD_NS;
    fork
      begin
        repeat (smp_length) @(posedge smp_clk);
        @(negedge smp_clk);
        end_sample_reset();
      end
      begin
        // Measure the simulated period, which the time precision rounds
        @(negedge clk);
        first_edge_ns = $realtime;
        @(negedge clk);
        period = $realtime - first_edge_ns;
        while ($realtime + real'(core_length + 1) * period < release_at - 0.01) @(negedge clk);
        begin_core_reset();
        repeat (core_length) @(posedge clk);
        end_core_reset();
      end
    join
    $display("%0.1f ns: rst_n released %0.2f ns before smp_rst_n", $realtime, release_smp_ns - release_core_ns);
  endtask

  task automatic do_reset(logic [63:0] command);
    bit core;
    bit smp;
    bit probe;
    int core_length;
    int smp_length;
    int previous;
    longint last_edge;
    longint word_phase;
    core = command[0];
    smp = command[1];
    probe = command[2];
    core_length = int'(command[23:8]);
    smp_length = int'(command[39:24]);
    previous = epoch;
    if (command[55])
      $display("%0.1f ns: reset core sample, core %0d cycles, %s %0d", $realtime, core_length,
               command[45] ? "both released together, sample cycles" : "sample released after clk cycles", smp_length);
    else
      $display("%0.1f ns: reset%s%s, core %0d cycles, sample %0d cycles", $realtime, core ? " core" : "",
               smp ? " sample" : "", core_length, smp_length);
    if (command[55] && command[45]) begin
      resets_released_together(core_length, smp_length);
    end else if (command[55]) begin
      resets_together(core_length, smp_length, int'(command[44:40]));
    end else begin
      fork
        if (core) core_reset(core_length, probe, int'(command[42:40]), int'(command[49:43]), command[50],
                             int'(command[54:51]), smp);
        if (smp) sample_reset(smp_length);
      join
    end
    epoch++;
    epoch_p0_known[epoch] = 0;
    epoch_rc_known[epoch] = 0;
    epoch_rc[epoch] = 0;
    previous_p0 = epoch_p0[previous];
    if (smp && (!core || release_smp_ns > release_core_ns)) begin
      // Index 0 is the first word packed after the sample reset
      epoch_core_type = 0;
      if (d_known) begin
        epoch_p0[epoch] = release_smp + d_latency;
        epoch_p0_known[epoch] = 1;
        word_grid = epoch_p0[epoch];
      end
      if (!core) begin
        epoch_rc[epoch] = (epoch_rc[previous] + 1) % 16;
        epoch_rc_known[epoch] = epoch_rc_known[previous];
      end
    end else begin
      // Index 0 is the first word whose transfer ends after the core reset; the reset ended inside it
      epoch_core_type = 1;
      epoch_rc[epoch] = 0;
      epoch_rc_known[epoch] = 1;
      if (smp && d_known) word_grid = release_smp + d_latency;
      last_edge = release_core - 1;
      word_phase = ((last_edge - word_grid) % 16 + 16) % 16;
      if (d_known && word_phase >= 3 && word_phase <= 12 && last_edge - word_phase >= word_grid) begin
        epoch_p0[epoch] = last_edge - word_phase;
        epoch_p0_known[epoch] = 1;
      end else begin
        $display("%0.1f ns: the core reset ended at word phase %0d, so the first word taken is not predicted",
                 $realtime, word_phase);
      end
    end
    // With both resets, the marker goes out only if the synchronized sample reset rises after the core
    // reset has ended at the crossing. smp_rst_n rises half a period before an smp_clk edge, so it
    // passes the two smp_clk stages 24 ns later and then the core's own stages, against a core reset
    // path of about seven clk cycles. Near the boundary either count is accepted.
    if (core && smp) begin
      epoch_rc[epoch] = 0;
      epoch_rc_known[epoch] = 0;
      if (release_smp_ns + 24.0 + 2.0 * period_ns > release_core_ns + 10.0 * period_ns) begin
        epoch_rc[epoch] = 1;
        epoch_rc_known[epoch] = 1;
      end else if (release_smp_ns + 24.0 + 4.0 * period_ns < release_core_ns + 5.0 * period_ns) begin
        epoch_rc_known[epoch] = 1;
      end
      if (epoch_rc_known[epoch]) $display("%0.1f ns: restart count %0d after both resets", $realtime, epoch_rc[epoch]);
      else $display("%0.1f ns: restart count 0 or 1 after both resets", $realtime);
    end
    if (epoch_p0_known[epoch])
      $display("%0.1f ns: epoch %0d, sample index 0 expected at stream position %0d", $realtime, epoch,
               epoch_p0[epoch]);

    // Records counted as dropped but not yet reported go with the core reset
    if (core) drops_reported = drops_skipped;

    // Let the restart marker reach every cluster before the script goes on, since it stops every
    // slot that a start command of the new epoch has reached
    if (smp) begin
      while (smp_edges < release_smp + 2) @(posedge clk);
      repeat (MARKER_CYCLES) @(posedge clk);
    end
  endtask

  // Script

  // Waits end sooner once a check has failed, so that the report comes quickly
  function automatic int wait_limit();
    return (errors > 0) ? 20000 : WAIT_LIMIT;
  endfunction

  function automatic int popcount9(logic [8:0] mask);
    int n;
    n = 0;
    for (int i = 0; i < 9; i++) n += mask[i];
    return n;
  endfunction

  int pc;
  bit finished;

  task automatic wait_cycles_task(longint n);
    repeat (n) @(posedge clk);
  endtask

  task automatic run_script();
    logic [63:0] command;
    int opcode;
    logic [63:0] flits [$];
    int waited;
    int id;
    int n;
    pc = 2;
    forever begin
      command = script[pc];
      opcode = int'(command[63:56]);
      pc++;
      case (opcode)
        OP_END: begin
          waited = 0;
          while (calibrations_open > 0 && waited < wait_limit()) begin
            @(posedge clk);
            waited++;
          end
          return;
        end
        OP_PHASE: $display("%0.1f ns: phase %0d", $realtime, command[15:0]);
        OP_WAIT_CYCLES: wait_cycles_task(longint'(command[31:0]));
        OP_WAIT_STREAM: begin
          // A script that falls behind the stream would start slots before their samples' epoch, or
          // reset later than its sample index 0 allows
          if (command[32] && smp_edges > longint'(command[31:0]) + ((command[47:40] != 0) ? longint'(command[47:40]) : 64))
            fail($sformatf("the script reached stream position %0d at %0d", command[31:0], smp_edges));
          while (smp_edges <= longint'(command[31:0])) @(posedge clk);
        end
        OP_WAIT_PHASE: begin
          if (!epoch_p0_known[epoch]) fail("word phase asked before the sample index is known");
          @(posedge smp_clk);
          while ((((smp_edges - 1 - epoch_p0[epoch]) % 16) + 16) % 16 != longint'(command[3:0])) @(posedge smp_clk);
          @(posedge clk);
        end
        OP_RESET: do_reset(command);
        OP_CALIBRATE: begin
          // With sample index 0 predicted the script goes on, and the record is checked when it comes.
          // A calibration slot configured stopped is started later by the script.
          if (epoch_p0_known[epoch] && !command[13]) begin
            automatic int cal_cluster = int'(command[2:0]);
            automatic int cal_slot = int'(command[9:3]);
            automatic int cal_band = int'(command[11:10]);
            automatic bit cal_stopped = command[12];
            calibrations_open++;
            fork
              begin
                calibrate(cal_cluster, cal_slot, cal_band, cal_stopped);
                calibrations_open--;
              end
            join_none
            @(posedge clk);
          end else begin
            calibrate(int'(command[2:0]), int'(command[9:3]), int'(command[11:10]), 1'b0);
          end
        end
        OP_BAND: begin
          flits.delete();
          flits.push_back(band_header(int'(command[2:0]), int'(command[4:3])));
          queue_packet(flits, 0, 0, 0);
        end
        OP_CONFIG: begin
          logic [8:0] mask;
          int parts;
          int send;
          logic [63:0] word;
          mask = command[18:10];
          parts = popcount9(mask);
          send = (command[29:22] != 0) ? int'(command[29:22]) : parts;
          flits.delete();
          flits.push_back(config_header(int'(command[2:0]), int'(command[9:3]), mask, command[19], command[20]));
          n = 0;
          for (int p = 0; p < 9; p++) begin
            if (mask[p]) begin
              word = script[pc];
              pc++;
              if (p == 5 && command[21]) begin
                if (!epoch_p0_known[epoch]) fail("slot start asked before the sample index is known");
                word[63:34] = to_index(longint'(word[63:34]), epoch_p0[epoch]);
              end
              if (n < send) flits.push_back(word);
              n++;
            end
          end
          while (n < send) begin
            flits.push_back(64'hA5A5_0000_0000_5A5A | (64'(n) << 16));
            n++;
          end
          id = int'(command[2:0]) * 128 + int'(command[9:3]);
          queue_packet(flits, id, !command[19] && mask != 0, int'(command[37:30]), int'(command[53:38]));
        end
        OP_RAW: begin
          flits.delete();
          n = int'(command[15:0]);
          for (int i = 0; i < n; i++) begin
            flits.push_back(script[pc]);
            pc++;
          end
          queue_packet(flits, 0, 0, 0);
        end
        OP_ARM: arm_track(int'(command[15:0]), command[16]);
        OP_CLOSE: close_slot(int'(command[2:0]) * 128 + int'(command[9:3]), command[16]);
        OP_WAIT_SLOT: begin
          id = int'(command[2:0]) * 128 + int'(command[9:3]);
          waited = 0;
          while (set_matched[id] + set_failed[id] < int'(command[25:10])) begin
            @(posedge clk);
            waited++;
            if (waited > wait_limit()) begin
              fail($sformatf("timed out waiting for %0d records of cluster %0d slot %0d, %0d seen",
                             command[25:10], id / 128, id % 128, set_matched[id]));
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
              fail($sformatf("timed out waiting for %0d records of every slot, cluster %0d slot %0d has %0d",
                             command[15:0], id / 128, id % 128, set_matched[id] - (command[16] ? set_mark[id] : 0)));
              break;
            end
          end
        end
        OP_MARK: mark_all();
        OP_TX_CREDIT: begin
          tx_withhold = command[0];
          tx_depth = int'(command[23:8]);
          tx_delay = int'(command[47:24]);
          $display("%0.1f ns: transmit credits %s", $realtime, tx_withhold ? "withheld" : "returned");
        end
        OP_PEER: begin
          @(posedge clk);
          r_peer_up <= command[0];
          peer_hold = 0;
          if (!command[0]) link_drops++;
          $display("%0.1f ns: nav_peer_up %0d", $realtime, command[0]);
        end
        OP_PEER_PULSE: begin
          // Low for exactly the given cycles at the router, then on through the wires to the pin
          rx_quiet_after_up = int'(command[31:16]);
          peer_pulse_request = int'(command[15:0]);
          while (peer_pulse_request != 0 || peer_hold != 0) @(posedge clk);
        end
        OP_WAIT_RX_STALL: begin
          // Wait until the router has used every receive credit and still has flits to send, then
          // until it sends the next flit, so that a drop in the next cycle finds that flit on the wire
          waited = 0;
          while (!(rx_credits == 0 && rx_queue.size() > 0 && s_link_up && r_peer_up)) begin
            @(posedge clk);
            waited++;
            if (waited > wait_limit()) begin
              fail("timed out waiting for the receive credits to run out");
              break;
            end
          end
          n = rx_flits_sent;
          while (command[0] && rx_flits_sent == n && waited <= wait_limit()) begin
            @(posedge clk);
            waited++;
          end
        end
        OP_WAIT_TX_DRY: begin
          waited = 0;
          while (tx_bank_credits != 0 || tx_grants_pending != 0) begin
            @(posedge clk);
            waited++;
            if (waited > wait_limit()) begin
              fail("timed out waiting for the bank to use its transmit credits");
              break;
            end
          end
        end
        OP_TX_GRANT: tx_grants_pending += int'(command[15:0]);
        OP_EXPECT_DROPS: begin
          expect_drops_mode = int'(command[17:16]);
          expect_drops_value = int'(command[15:0]);
        end
        OP_RX_COUNT: begin
          // Every receive credit is back once the buffer is empty, and no more
          waited = 0;
          while (rx_queue.size() > 0 || !(s_link_up && r_peer_up)) begin
            @(posedge clk);
            waited++;
            if (waited > wait_limit()) break;
          end
          repeat (80) @(posedge clk);
          $display("%0.1f ns: %0d receive credits granted since the link came up, %0d held by the router", $realtime,
                   rx_up_pulses, rx_credits);
          if (rx_credits != RX_CREDITS)
            fail($sformatf("%0d receive credits held with the buffer empty, %0d expected", rx_credits, RX_CREDITS));
        end
        OP_FORBID: forbid_slot(int'(command[2:0]) * 128 + int'(command[9:3]));
        OP_SHOW: show_outcome(int'(command[2:0]) * 128 + int'(command[9:3]), int'($signed(command[31:16])));
        OP_MEASURE: begin
          measuring = command[0];
          if (!command[0]) report_rate();
        end
        OP_DROPS_CHECK: check_drops(command[0], command[1]);
        OP_REQUIRE_KIND: begin
          n = 0;
          if (command[53]) begin
            // The same slot numbers in every cluster
            for (int c = 0; c < 8; c++)
              n += count_kind(int'(command[7:0]), c * 128 + int'(command[41:32]), c * 128 + int'(command[51:42]));
          end else begin
            n = count_kind(int'(command[7:0]), command[52] ? int'(command[41:32]) : 0,
                           command[52] ? int'(command[51:42]) : SLOTS - 1);
          end
          if (command[53])
            $display("slots %0d to %0d of every cluster that ended with outcome %0d: %0d", command[41:32],
                     command[51:42], command[7:0], n);
          else if (command[52])
            $display("slots %0d to %0d that ended with outcome %0d: %0d", command[41:32], command[51:42], command[7:0], n);
          else
            $display("slots that ended with outcome %0d: %0d", command[7:0], n);
          if (n < int'(command[23:8]))
            fail($sformatf("outcome %0d seen in %0d slots, at least %0d expected", command[7:0], n, command[23:8]));
        end
        OP_WAIT_RX_IDLE: begin
          waited = 0;
          while (rx_queue.size() > 0) begin
            @(posedge clk);
            waited++;
            if (waited > wait_limit()) begin
              fail("timed out sending receive packets");
              break;
            end
          end
        end
        OP_WAIT_TX_PARTIAL: begin
          waited = 0;
          while (tx_count != int'(command[3:0])) begin
            @(posedge clk);
            waited++;
            if (waited > wait_limit()) begin
              fail("timed out waiting for a transmit record in flight");
              break;
            end
          end
        end
        OP_RX_GAPS: rx_gap_percent = int'(command[7:0]);
        OP_MIN_PERIOD: begin
          $display("%0.1f ns: clk period %0.0f ps, at least %0d ps needed", $realtime, period_ns * 1000.0,
                   command[31:0]);
          if (period_ns * 1000.0 < real'(command[31:0]))
            fail($sformatf("this run needs a clk period of at least %0d ps (+clk_ns)", command[31:0]));
        end
        default: begin
          fail($sformatf("unknown script opcode %0h at %0d", opcode, pc - 1));
          return;
        end
      endcase
    end
  endtask

  // Run
  initial begin
    rst_n = 1'b0;
    smp_rst_n = 1'b0;
    cycle = 0;
    errors = 0;
    calibrating = 0;
    calibrations_open = 0;
    d_known = 1;
    d_latency = SAMPLE_ZERO_EDGE;
    word_grid = 0;
    core_in_reset = 1;
    core_reset_start = 0;
    measuring = 0;
    measured_samples = 0.0;
    measured_ns = 0.0;
    rate_pairs = 0;
    records_checked = 0;
    drops_reported = 0;
    drops_skipped = 0;
    drops_saturated = 0;
    finished = 0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    verbose = $test$plusargs("verbose");
    period_ns = clock_period();
    void'($urandom(seed));
    if (!$value$plusargs("cases=%s", case_dir)) case_dir = $sformatf("tests/cases/top_%s_%0d", test_name, seed);
    $display("spadefish_corr_tb: test %s seed %0d, clk period %0.4f ns, cases in %s", test_name, seed, period_ns,
             case_dir);
    load_case();
    init_checker();
    if (errors != 0) begin
      $display("BENCH FAIL");
      $finish;
    end
    late_bound_ns = 300.0 * period_ns;
    stop_bound_ns = 600.0 * period_ns;
    run_script();
    repeat (200) @(posedge clk);

    // Every receive credit is back once the bank is idle
    if (s_link_up && r_peer_up && rx_queue.size() == 0 && rx_credits != RX_CREDITS)
      fail($sformatf("%0d receive credits held at the end, %0d expected", rx_credits, RX_CREDITS));
    $display("%0d records checked, %0d link drops, %0d records cut by a link drop, %0d lost on the wire",
             records_checked, link_drops, truncated_records, wire_lost_records);
    $display("FIGURE cycles %0d", cycle);
    finished = 1;
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  // Watchdog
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
