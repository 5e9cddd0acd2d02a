// Behavioural stand-in for corr_update_engine

module corr_update_engine (
  input  wire        clk,
  input  wire        rst,
  input  wire        in_valid,
  input  wire        in_last,
  input  wire [63:0] in_data,
  output wire        upd_valid,
  input  wire        upd_ready,
  output wire [2:0]  upd_cluster,
  output wire [6:0]  upd_slot,
  output wire [63:0] upd_part6,
  output wire [63:0] upd_part7
);

  import spine_tb_pkg::*;

  logic [63:0] words [10];
  int          count;
  logic        valid_q;
  update_t     current;

  assign upd_valid = valid_q;
  assign upd_cluster = current.cluster;
  assign upd_slot = current.slot;
  assign upd_part6 = current.part6;
  assign upd_part7 = current.part7;

  // Log every chain word, and queue an update after each record
  always @(posedge clk) begin
    if (rst) begin
      count <= 0;
    end else if (in_valid) begin
      chain_log.push_back('{cycle, in_last, in_data});
      words[count] = in_data;
      if (in_last) begin
        if (count != 9) begin
          chain_errors = chain_errors + 1;
        end
        if (auto_update) begin
          update_queue.push_back('{cycle + engine_latency, words[0][39:37], words[0][36:30], words[5], words[6]});
        end
        count <= 0;
      end else begin
        count <= count + 1;
        if (count == 9) begin
          chain_errors = chain_errors + 1;
        end
      end
    end
  end

  // Hold each update until the arbiter takes it
  always @(posedge clk) begin
    if (rst) begin
      valid_q <= 1'b0;
    end else begin
      if (upd_ready && !valid_q) begin
        chain_errors = chain_errors + 1;
      end
      if ((!valid_q || upd_ready) && (update_queue.size() != 0) && (update_queue[0].due <= cycle)) begin
        current <= update_queue[0];
        update_issued[update_queue[0].cluster].push_back(update_queue[0]);
        update_valid_cycle.push_back(cycle + 1);
        void'(update_queue.pop_front());
        valid_q <= 1'b1;
      end else if (upd_ready) begin
        valid_q <= 1'b0;
      end
    end
  end

endmodule
