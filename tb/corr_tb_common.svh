// Record checking shared by the corr testbenches

// Script opcodes, as written by model/cases.py
localparam int OP_END = 8'h00;
localparam int OP_WAIT_CYCLES = 8'h01;
localparam int OP_WAIT_STREAM = 8'h02;
localparam int OP_RESET = 8'h03;
localparam int OP_CALIBRATE = 8'h04;
localparam int OP_BAND = 8'h05;
localparam int OP_CONFIG = 8'h06;
localparam int OP_RAW = 8'h07;
localparam int OP_ARM = 8'h08;
localparam int OP_WAIT_SLOT = 8'h09;
localparam int OP_WAIT_ALL = 8'h0A;
localparam int OP_TX_CREDIT = 8'h0B;
localparam int OP_PEER = 8'h0C;
localparam int OP_CLOSE = 8'h0D;
localparam int OP_MEASURE = 8'h0E;
localparam int OP_DROPS_CHECK = 8'h0F;
localparam int OP_REQUIRE_KIND = 8'h10;
localparam int OP_PHASE = 8'h11;
localparam int OP_WAIT_RX_IDLE = 8'h13;
localparam int OP_WAIT_TX_PARTIAL = 8'h14;
localparam int OP_RX_GAPS = 8'h15;
localparam int OP_WAIT_PHASE = 8'h16;
localparam int OP_MARK = 8'h17;
localparam int OP_MIN_PERIOD = 8'h18;
localparam int OP_FEED = 8'h20;
localparam int OP_WAIT_FEED = 8'h21;
localparam int OP_MARKER = 8'h22;
localparam int OP_WRITE = 8'h23;
localparam int OP_UPDATE_MODE = 8'h24;
localparam int OP_RELEASE_UPDATE = 8'h25;
localparam int OP_CREDIT = 8'h26;
localparam int OP_WAIT_WORDS = 8'h27;
localparam int OP_CORE_RESET = 8'h28;
localparam int OP_WAIT_SLOT_WORDS = 8'h2A;
localparam int OP_WAIT_FED = 8'h2B;
localparam int OP_CONFIGURE = 8'h2C;
localparam int OP_BASE = 8'h2D;
localparam int OP_SHOW = 8'h2E;
localparam int OP_FORBID = 8'h2F;
localparam int OP_PEER_PULSE = 8'h30;
localparam int OP_WAIT_RX_STALL = 8'h31;
localparam int OP_WAIT_TX_DRY = 8'h32;
localparam int OP_TX_GRANT = 8'h33;
localparam int OP_EXPECT_DROPS = 8'h34;
localparam int OP_RX_COUNT = 8'h36;
localparam int OP_GROUP = 8'h37;
localparam int OP_LEAD = 8'h38;
localparam int OP_REQUIRE_SLOT = 8'h39;
localparam int OP_FOLLOW = 8'h3A;
localparam int OP_STEP = 8'h3B;

localparam int KIND_EXACT = 0;
localparam int KIND_BEFORE_DUMP = 1;
localparam int KIND_DISCARD = 2;
localparam int KIND_AFTER_UPDATE = 3;
localparam int KIND_BEFORE_VISIT = 4;
localparam int KIND_IN_VISIT = 5;

localparam int ENTRY_WORDS = 13;
localparam int CASE_MAGIC = 8'hC5;
localparam int FLAG_OVERRUN_FREE = 1;
localparam int FLAG_OVERRUN_SET = 2;

localparam int SCRIPT_SIZE = 1 << 17;
localparam int TRACK_SIZE = 1 << 14;
localparam int ENTRY_SIZE = 1 << 18;
localparam int STREAM_LENGTH = 16384;
localparam int SLOTS = 1024;
localparam int CANDIDATES = 40;
localparam int MAX_ERRORS = 16;

logic [63:0] script [0:SCRIPT_SIZE-1];
logic [63:0] track_words [0:TRACK_SIZE-1];
logic [63:0] entries [0:ENTRY_SIZE-1];
logic [11:0] samples [0:STREAM_LENGTH-1];

string test_name;
int seed;
string case_dir;
int errors;
bit verbose;
longint unsigned cycle;

// Epochs of the sample index, each with its first sample's stream position
localparam int EPOCHS = 256;
int epoch;
longint epoch_p0 [0:EPOCHS-1];
bit epoch_p0_known [0:EPOCHS-1];
int epoch_rc [0:EPOCHS-1];
bit epoch_rc_known [0:EPOCHS-1];
bit epoch_ended [0:EPOCHS-1];

// Candidate tracks of each slot: the current set and the set it replaced
int cand_track [0:SLOTS-1][0:CANDIDATES-1];
int cand_ptr [0:SLOTS-1][0:CANDIDATES-1];
bit cand_valid [0:SLOTS-1][0:CANDIDATES-1];
int set_epoch [0:SLOTS-1];
int set_matched [0:SLOTS-1];
int set_failed [0:SLOTS-1];
int set_mark [0:SLOTS-1];
bit set_armed [0:SLOTS-1];
bit set_closing [0:SLOTS-1];
int old_track [0:SLOTS-1][0:CANDIDATES-1];
int old_ptr [0:SLOTS-1][0:CANDIDATES-1];
bit old_valid [0:SLOTS-1][0:CANDIDATES-1];
int old_epoch [0:SLOTS-1];
bit old_present [0:SLOTS-1];
real last_write_ns [0:SLOTS-1];
real stop_ns [0:SLOTS-1];
real stop_bound_ns;
bit late_check [0:SLOTS-1];
real late_bound_ns;
bit forbidden [0:SLOTS-1];

// Measured figures and counts
longint unsigned records_checked;
longint unsigned drops_reported;
longint unsigned drops_skipped;
int drops_saturated;
bit measuring;
bit have_previous [0:SLOTS-1];
longint unsigned previous_index [0:SLOTS-1];
real previous_ns [0:SLOTS-1];
real measured_samples;
real measured_ns;
int rate_pairs;

function automatic void fail(string message);
  errors++;
  $display("ERROR at %0.1f ns (cycle %0d): %s", $realtime, cycle, message);
  if (errors >= MAX_ERRORS) begin
    $display("too many errors");
    $display("BENCH FAIL");
    $finish;
  end
endfunction

function automatic void load_case();
  string path;
  logic [11:0] check;
  int tracks;
  int records;
  for (int i = 0; i < SCRIPT_SIZE; i++) script[i] = 64'd0;
  path = {case_dir, "/script.hex"};
  $readmemh(path, script);
  path = {case_dir, "/tracks.hex"};
  $readmemh(path, track_words);
  path = {case_dir, "/records.hex"};
  $readmemh(path, entries);
  $readmemh("tests/cases/samples.hex", samples);

  // Check that every file was read, from the counts and sample check in the script's first words
  check = 12'd0;
  for (int i = 0; i < STREAM_LENGTH; i++) check ^= samples[i];
  tracks = int'(script[0][31:16]);
  records = int'(script[1][31:0]);
  if (script[0][63:56] != CASE_MAGIC[7:0])
    fail({"no case script in ", case_dir});
  else if (script[0][11:0] != check)
    fail("tests/cases/samples.hex does not hold the samples that the cases were made from");
  else if ((tracks > 0 && track_words[tracks - 1][15:0] == 16'd0) ||
           (records > 0 && entries[(records - 1) * ENTRY_WORDS][63:60] != 4'd1))
    fail({"track or record file missing or short in ", case_dir});
endfunction

function automatic void init_checker();
  for (int s = 0; s < SLOTS; s++) begin
    for (int k = 0; k < CANDIDATES; k++) begin
      cand_valid[s][k] = 0;
      old_valid[s][k] = 0;
    end
    set_armed[s] = 0;
    set_closing[s] = 0;
    old_present[s] = 0;
    set_matched[s] = 0;
    set_failed[s] = 0;
    set_mark[s] = 0;
    have_previous[s] = 0;
    last_write_ns[s] = -1.0;
    stop_ns[s] = -1.0;
    late_check[s] = 0;
    forbidden[s] = 0;
  end
  for (int e = 0; e < EPOCHS; e++) begin
    epoch_p0[e] = 0;
    epoch_p0_known[e] = 0;
    epoch_rc[e] = 0;
    epoch_rc_known[e] = 0;
    epoch_ended[e] = 0;
  end
  epoch = 0;
endfunction

// Track fields
function automatic int track_count(int t);
  return int'(track_words[t][15:0]);
endfunction

function automatic int track_cluster(int t);
  return int'(track_words[t][18:16]);
endfunction

function automatic int track_slot(int t);
  return int'(track_words[t][25:19]);
endfunction

function automatic int track_kind(int t);
  return int'(track_words[t][33:26]);
endfunction

function automatic int track_entry(int t, int j);
  return int'(track_words[t][63:34]) + j;
endfunction

function automatic logic [63:0] entry_word(int e, int w);
  return entries[e * ENTRY_WORDS + w];
endfunction

function automatic logic [29:0] to_index(longint position, longint p0);
  longint difference;
  difference = position - p0;
  return difference[29:0];
endfunction

// Arm a track for its slot; a new set moves the current one aside
function automatic void arm_track(int t, bit alternative);
  int id;
  int k;
  id = track_cluster(t) * 128 + track_slot(t);
  if (!alternative) begin
    if (set_armed[id]) begin
      for (k = 0; k < CANDIDATES; k++) begin
        old_track[id][k] = cand_track[id][k];
        old_ptr[id][k] = cand_ptr[id][k];
        old_valid[id][k] = cand_valid[id][k];
      end
      old_epoch[id] = set_epoch[id];
      old_present[id] = 1;
    end
    for (k = 0; k < CANDIDATES; k++) cand_valid[id][k] = 0;
    set_armed[id] = 1;
    set_closing[id] = 0;
    forbidden[id] = 0;
    set_matched[id] = 0;
    set_failed[id] = 0;
    set_mark[id] = 0;
    set_epoch[id] = epoch;
    have_previous[id] = 0;
    late_check[id] = 0;
    last_write_ns[id] = -1.0;
    stop_ns[id] = -1.0;
  end
  for (k = 0; k < CANDIDATES; k++) begin
    if (!cand_valid[id][k]) begin
      cand_track[id][k] = t;
      cand_ptr[id][k] = 0;
      cand_valid[id][k] = 1;
      if (track_kind(t) == KIND_BEFORE_DUMP) late_check[id] = 1;
      return;
    end
  end
  fail($sformatf("too many alternative tracks for cluster %0d slot %0d", id / 128, id % 128));
endfunction

// A closed slot may still send the records in flight; after a stop, only for a while
function automatic void close_slot(int id, bit stopped);
  set_closing[id] = 1;
  if (stopped) stop_ns[id] = $realtime;
endfunction

// A slot whose start was stopped or cut off may send no record until it is armed again
function automatic void forbid_slot(int id);
  forbidden[id] = 1;
endfunction

function automatic bit check_forbidden(int id, logic [63:0] words [10]);
  if (!forbidden[id]) return 0;
  fail($sformatf("record from cluster %0d slot %0d, which must not run (index %0d)", id / 128,
                 id % 128, words[0][29:0]));
  return 1;
endfunction

// Print which outcome a slot's records took
function automatic void show_outcome(int id, int label);
  string kinds;
  kinds = "";
  for (int k = 0; k < CANDIDATES; k++) begin
    if (set_armed[id] && cand_valid[id][k])
      kinds = {kinds, $sformatf(" kind %0d alternative %0d,", track_kind(cand_track[id][k]), k)};
  end
  if (set_matched[id] == 0) kinds = " none";
  $display("outcome cluster %0d slot %0d (case %0d): %0d records matched, %0d failed, tracks left:%s", id / 128,
           id % 128, label, set_matched[id], set_failed[id], kinds);
endfunction

function automatic void check_stopped(int id, real header_ns);
  if (stop_ns[id] >= 0.0 && header_ns - stop_ns[id] > stop_bound_ns)
    fail($sformatf("cluster %0d slot %0d sent a record %0.1f ns after it was stopped", id / 128, id % 128,
                   header_ns - stop_ns[id]));
endfunction

// Compare one record with one entry; the header's slot, cluster, restart count and dropped count are checked apart
function automatic bit entry_matches(int e, logic [63:0] words [10], longint p0, bit overrun_free);
  logic [63:0] expected;
  logic [63:0] mask;
  int flags;
  flags = int'(entry_word(e, 12));
  expected = entry_word(e, 0);
  if (words[0][29:0] != to_index(longint'(expected[29:0]), p0)) return 0;
  if (words[0][63:53] != 11'h080) return 0;
  if (flags & FLAG_OVERRUN_SET) begin
    return words[0][44] == 1'b1;
  end
  if (!(overrun_free || (flags & FLAG_OVERRUN_FREE))) begin
    if (words[0][44] != 1'b0) return 0;
  end
  for (int w = 1; w <= 8; w++) begin
    expected = entry_word(e, w);
    mask = '1;
    if (w == 4 && (overrun_free || (flags & FLAG_OVERRUN_FREE))) mask[34] = 1'b0;
    if ((words[w] & mask) != (expected & mask)) return 0;
  end
  expected = entry_word(e, 9);
  if (words[9][33:0] != expected[33:0]) return 0;
  if (words[9][63:34] != to_index(longint'(expected[63:34]), p0)) return 0;
  return 1;
endfunction

function automatic void show_difference(int e, logic [63:0] words [10], longint p0);
  logic [63:0] expected;
  for (int w = 0; w < 10; w++) begin
    expected = entry_word(e, w);
    if (w == 0) expected[29:0] = to_index(longint'(expected[29:0]), p0);
    if (w == 9) expected[63:34] = to_index(longint'(expected[63:34]), p0);
    $display("  word %0d  got %016h  expected %016h%s", w, words[w], expected,
             (w == 0) ? "  (header: slot, cluster, restarts, dropped checked apart)" :
             ((words[w] !== expected) ? "  <-- differs" : ""));
  end
endfunction

// Search one candidate for the entry with this record's dump index
function automatic int find_entry(int t, int from, logic [29:0] index, longint p0);
  for (int j = from; j < track_count(t); j++) begin
    if (to_index(longint'(entry_word(track_entry(t, j), 0) & 64'h3FFF_FFFF), p0) == index) return j;
  end
  return -1;
endfunction

// Match a record against the current candidates, then the set they replaced
function automatic bit match_set(int id, bit use_old, logic [63:0] words [10], real header_ns, bit overrun_free,
                                 output int skipped, output int first_entry);
  bit any;
  bit before_alive;
  bit before_after;
  bit late_only;
  int j;
  int t;
  longint p0;
  int epoch_of_set;
  bit valid_now [0:CANDIDATES-1];
  int ptr_now [0:CANDIDATES-1];
  any = 0;
  skipped = 0;
  first_entry = -1;
  before_alive = 0;
  before_after = 0;
  epoch_of_set = use_old ? old_epoch[id] : set_epoch[id];
  p0 = epoch_p0[epoch_of_set];
  for (int k = 0; k < CANDIDATES; k++) begin
    valid_now[k] = use_old ? old_valid[id][k] : cand_valid[id][k];
    ptr_now[k] = use_old ? old_ptr[id][k] : cand_ptr[id][k];
    t = use_old ? old_track[id][k] : cand_track[id][k];
    if (valid_now[k] && track_kind(t) == KIND_BEFORE_DUMP) before_alive = 1;
  end
  for (int k = 0; k < CANDIDATES; k++) begin
    if (!valid_now[k]) continue;
    t = use_old ? old_track[id][k] : cand_track[id][k];
    j = find_entry(t, ptr_now[k], words[0][29:0], p0);
    if (j >= 0 && entry_matches(track_entry(t, j), words, p0, overrun_free)) begin
      if (!any) begin
        skipped = j - ptr_now[k];
        first_entry = track_entry(t, j);
      end
      any = 1;
      ptr_now[k] = j + 1;
      if (track_kind(t) == KIND_BEFORE_DUMP) before_after = 1;
    end else begin
      valid_now[k] = 0;
    end
  end
  if (!any) return 0;
  for (int k = 0; k < CANDIDATES; k++) begin
    if (use_old) begin
      old_valid[id][k] = valid_now[k];
      old_ptr[id][k] = ptr_now[k];
    end else begin
      cand_valid[id][k] = valid_now[k];
      cand_ptr[id][k] = ptr_now[k];
    end
  end

  // A write sent long before the dump must have landed in the integration
  if (!use_old && late_check[id] && before_alive && !before_after) begin
    late_check[id] = 0;
    if (last_write_ns[id] >= 0.0 && header_ns - last_write_ns[id] > late_bound_ns)
      fail($sformatf("cluster %0d slot %0d: the write sent %0.1f ns before the record took effect only after the dump",
                     id / 128, id % 128, header_ns - last_write_ns[id]));
  end
  return 1;
endfunction

// Describe why no candidate matched
function automatic void report_mismatch(int id, logic [63:0] words [10]);
  int t;
  int j;
  longint p0;
  bit shown;
  bit valid;
  string set_name;
  shown = 0;
  $display("  record cluster %0d slot %0d index %0d restarts %0d overrun %0d dropped %0d",
           words[0][39:37], words[0][36:30], words[0][29:0], words[0][43:40], words[0][44], words[0][52:45]);
  for (int pass = 0; pass < 2; pass++) begin
    for (int k = 0; k < CANDIDATES; k++) begin
      valid = (pass == 0) ? (set_armed[id] && cand_valid[id][k]) : (old_present[id] && old_valid[id][k]);
      if (!valid) continue;
      t = (pass == 0) ? cand_track[id][k] : old_track[id][k];
      set_name = (pass == 0) ? "current" : "previous";
      p0 = epoch_p0[(pass == 0) ? set_epoch[id] : old_epoch[id]];
      j = find_entry(t, (pass == 0) ? cand_ptr[id][k] : old_ptr[id][k], words[0][29:0], p0);
      shown = 1;
      if (j < 0) begin
        j = (pass == 0) ? cand_ptr[id][k] : old_ptr[id][k];
        if (j >= track_count(t)) begin
          $display("  track %0d (%s set) has no record left", t, set_name);
          continue;
        end
        $display("  no record of track %0d (%s set) has this dump index; its next one:", t, set_name);
      end else begin
        $display("  track %0d (%s set, kind %0d), record %0d:", t, set_name, track_kind(t), j);
      end
      show_difference(track_entry(t, j), words, p0);
    end
  end
  if (!shown) $display("  no track is armed for this slot");
  if (last_write_ns[id] >= 0.0) $display("  the last racing write to this slot was sent at %0.1f ns", last_write_ns[id]);
endfunction

// Rate measurement from dump indices over time
function automatic void measure_record(int id, logic [29:0] index, real header_ns);
  logic [29:0] step;
  if (!measuring) return;
  if (have_previous[id]) begin
    step = index - previous_index[id][29:0];
    measured_samples += real'(step);
    measured_ns += header_ns - previous_ns[id];
    rate_pairs++;
  end
  have_previous[id] = 1;
  previous_index[id] = longint'(index);
  previous_ns[id] = header_ns;
endfunction

function automatic void report_rate();
  real rate;
  if (rate_pairs == 0 || measured_ns <= 0.0) begin
    fail("no pair of dumps to measure the slot rate from");
    return;
  end
  rate = measured_samples / measured_ns * 1000.0;
  $display("slot rate from %0d dump pairs: %0.0f samples in %0.1f ns summed", rate_pairs, measured_samples,
           measured_ns);
  $display("FIGURE slot_rate_msps %0.2f", rate);
endfunction

function automatic int count_kind(int kind, int first = 0, int last = SLOTS - 1);
  int n;
  int survivor;
  int t;
  n = 0;
  for (int id = first; id <= last; id++) begin
    survivor = -1;
    for (int k = 0; k < CANDIDATES; k++) begin
      if (cand_valid[id][k]) begin
        if (survivor >= 0) begin
          survivor = -2;
          break;
        end
        survivor = k;
      end
    end
    if (survivor >= 0 && set_armed[id]) begin
      t = cand_track[id][survivor];
      if (track_kind(t) == kind && set_matched[id] > 0) n++;
    end
  end
  return n;
endfunction

function automatic bit all_have(int count, bit since_mark, output int waiting_id);
  waiting_id = -1;
  for (int id = 0; id < SLOTS; id++) begin
    if (set_armed[id] && !set_closing[id]) begin
      if (set_matched[id] + set_failed[id] < count + (since_mark ? set_mark[id] : 0)) begin
        waiting_id = id;
        return 0;
      end
    end
  end
  return 1;
endfunction

function automatic void mark_all();
  for (int id = 0; id < SLOTS; id++) set_mark[id] = set_matched[id];
endfunction

function automatic void check_drops(bit expect_some, bit saturated);
  $display("dropped records: %0d reported in headers (%0d saturated), %0d missing from the slots' sequences",
           drops_reported, drops_saturated, drops_skipped);

  // Records dropped since the last slot's record are not missing yet, so only saturation is checked then
  if (saturated) begin
    if (drops_saturated == 0) fail("no header carried a saturated dropped count");
    return;
  end
  if (drops_saturated == 0 && drops_reported != drops_skipped)
    fail("the dropped counts in the headers differ from the records missing");
  if (drops_saturated != 0 && drops_reported > drops_skipped)
    fail("the dropped counts in the headers exceed the records missing");
  if (expect_some && drops_skipped == 0)
    fail("no record was dropped, so the test did not reach a full transmit buffer");
endfunction
