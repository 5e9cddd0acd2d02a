// Behavioural lane stand-in

module corr_lane (
  input  wire         clk,
  input  wire         rst,
  output wire         idle,
  input  wire         start,
  input  wire [575:0] ctx,
  input  wire         abort,
  output reg          rd_req,
  output reg  [8:0]   rd_addr,
  input  wire         rd_gnt,
  input  wire         rd_valid,
  input  wire [63:0]  rd_data,
  output reg          done,
  input  wire         done_ack,
  output reg          dump,
  output reg  [575:0] ctx_out,
  output reg  [255:0] acc_out
);
  import tb_pkg::*;

  typedef enum int {ST_IDLE, ST_RUN, ST_DRAIN, ST_DONE} state_t;

  state_t          state;
  logic [575:0]    work;
  int unsigned     index;
  int unsigned     cycles_left;
  int unsigned     next_word;
  int unsigned     last_word;
  int unsigned     request_word;
  int unsigned     visit_epoch;
  bit              stopping;
  logic [63:0]     window [int unsigned];
  bit              grant_d1;
  bit              grant_d2;
  int unsigned     word_d1;
  int unsigned     word_d2;

  assign idle = (state == ST_IDLE);

  function automatic int signed field21(logic [20:0] value);
    return int'(signed'({{11{value[20]}}, value}));
  endfunction

  // Replace the correlator arithmetic by two sums, A[20:0] of the I values and A[41:21] of the Q
  // values, so that the testbench can predict every record from the samples it sent.
  task automatic integrate_cycle();
    int sum_i;
    int sum_q;
    logic [63:0] word;
    logic [3:0] nibble;
    int unsigned x;
    sum_i = field21(work[20:0]);
    sum_q = field21(work[41:21]);
    for (int j = 0; j < 4; j++) begin
      x = (index + j) & 32'h3fff_ffff;
      word = window[x >> 4];
      nibble = word[(x & 15) * 4 +: 4];
      sum_i += sample_value(nibble[3:2]);
      sum_q += sample_value(nibble[1:0]);
    end
    work[20:0]    = sum_i[20:0];
    work[41:21]   = sum_q[20:0];
    work[225:210] = work[225:210] + 16'd4;
    work[287:256] = work[287:256] + 4 * work[415:384];
    work[319:288] = work[319:288] + 4 * work[447:416];
    index         = (index + 4) & 32'h3fff_ffff;
    work[383:354] = index[29:0];
  endtask

  always @(posedge clk) begin
    if (rst) begin
      state    <= ST_IDLE;
      rd_req   <= 1'b0;
      done     <= 1'b0;
      dump     <= 1'b0;
      grant_d1 = 0;
      grant_d2 = 0;
      window.delete();
    end else begin
      bit          request_now;
      int unsigned low_word;
      int unsigned high_word;

      // check the read data timing
      if (rd_valid !== grant_d2)
        fail($sformatf("%m rd_valid %0b but grant two cycles ago %0b", rd_valid, grant_d2));
      if (rd_valid) begin
        window[word_d2] = rd_data;
        if (visit_epoch == epoch && band_words.exists(word_key(epoch, word_d2)) && word_d2 + 500 > words_sent
            && band_words[word_key(epoch, word_d2)] !== rd_data)
          fail($sformatf("%m word %0d read %h, written %h", word_d2, rd_data, band_words[word_key(epoch, word_d2)]));
      end
      grant_d2 = grant_d1;
      word_d2  = word_d1;
      grant_d1 = rd_req & rd_gnt;
      word_d1  = request_word;
      request_now = rd_req & ~rd_gnt;
      if (rd_req & rd_gnt)
        next_word = next_word + 1;

      if (start && state != ST_IDLE)
        fail($sformatf("%m start while not idle"));

      case (state)
        ST_IDLE: begin
          if (start) begin
            int unsigned count;
            int unsigned length;
            int unsigned visit;
            work        = ctx;
            count       = ctx[225:210];
            length      = ctx[571:556];
            index       = ctx[383:354];
            visit       = (count >= length) ? 4 : ((length - count > 1024) ? 1024 : length - count);
            cycles_left = visit / 4;
            next_word   = index >> 4;
            last_word   = ((index + visit - 1) & 32'h3fff_ffff) >> 4;
            stopping    = 0;
            visit_epoch = epoch;
            window.delete();
            if (cycle > restart_cycle + 20 && index + visit > words_sent * 16)
              fail($sformatf("%m visit of samples %0d to %0d started with %0d samples sent",
                             index, index + visit - 1, words_sent * 16));
            state <= ST_RUN;
          end
        end

        ST_RUN: begin
          if (stopping) begin
            state <= ST_DRAIN;
          end else begin
            low_word  = index >> 4;
            high_word = ((index + 3) & 32'h3fff_ffff) >> 4;
            if (window.exists(low_word) && window.exists(high_word) && ($urandom % 100) >= stall_percent) begin
              integrate_cycle();
              cycles_left--;
              begin
                int unsigned stale[$];
                stale.delete();
                foreach (window[w])
                  if (w < (index >> 4))
                    stale.push_back(w);
                foreach (stale[k])
                  window.delete(stale[k]);
              end
            end
            if (abort || cycles_left == 0)
              stopping = 1;
          end
        end

        ST_DRAIN: begin
          if (!rd_req && !grant_d1 && !grant_d2 && !request_now) begin
            int unsigned count;
            int unsigned length;
            count   = work[225:210];
            length  = work[571:556];
            acc_out <= work[255:0];
            if (count == length) begin
              logic [575:0] cleared;
              cleared = work;
              cleared[255:0] = 256'd0;
              ctx_out <= cleared;
              dump    <= 1'b1;
            end else begin
              ctx_out <= work;
              dump    <= 1'b0;
            end
            done  <= 1'b1;
            state <= ST_DONE;
          end
        end

        ST_DONE: begin
          if (done_ack) begin
            done  <= 1'b0;
            dump  <= 1'b0;
            state <= ST_IDLE;
          end
        end
      endcase

      if (done_ack && state != ST_DONE)
        fail($sformatf("%m done_ack while not done"));

      // request the next word, at most two ahead
      if (!request_now) begin
        if (state == ST_RUN && !stopping && next_word <= last_word && next_word <= (index >> 4) + 1
            && !window.exists(next_word)) begin
          rd_req       <= 1'b1;
          rd_addr      <= next_word[8:0];
          request_word = next_word;
        end else begin
          rd_req <= 1'b0;
        end
      end
    end
  end

endmodule
