// Behavioural stand-in for corr_cluster

module corr_cluster #(
  parameter LANES = 3
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        sb_valid,
  input  wire [1:0]  sb_band,
  input  wire [63:0] sb_data,
  input  wire        sw_valid,
  input  wire        sw_update,
  input  wire        sw_last,
  input  wire [6:0]  sw_slot,
  input  wire [3:0]  sw_part,
  input  wire [63:0] sw_data,
  output reg         dmp_valid,
  output reg         dmp_last,
  output reg  [63:0] dmp_data,
  input  wire        dmp_credit,
  input  wire        scan_en,
  input  wire        test_mode,
  input  wire [3:0]  scan_in,
  output wire [3:0]  scan_out
);

  import spine_tb_pkg::*;

  string name;
  int    index;
  logic  in_reset;
  logic  credit_in;
  int    credits;
  int    word_count;

  // Take the cluster number from the instance name
  initial begin
    name = $sformatf("%m");
    index = name.substr(name.len() - 1, name.len() - 1).atoi();
  end

  assign scan_out = (scan_en && test_mode) ? scan_in : 4'd0;

  // Register the reset and the credit, as the cluster does
  always @(posedge clk) begin
    in_reset <= !rst_n;
    credit_in <= dmp_credit;
  end

  // Log the sample broadcast and the slot writes
  always @(posedge clk) begin
    if (sb_valid) begin
      sb_log[index].push_back('{cycle, in_reset, sb_band, sb_data});
    end
    if (sw_valid) begin
      sw_log[index].push_back('{cycle, in_reset, sw_update, sw_last, sw_slot, sw_part, sw_data});
    end
  end

  // Send queued dump words, one per credit held
  always @(posedge clk) begin
    if (in_reset) begin
      credits <= 4;
      word_count <= 0;
      dmp_valid <= 1'b0;
      dmp_last <= 1'b0;
    end else if (dump_enable[index] && (dump_queue[index].size() != 0) && (credits != 0)) begin
      dmp_valid <= 1'b1;
      dmp_data <= dump_queue[index].pop_front();
      dmp_last <= (word_count == 9);
      if (word_count == 0) begin
        dump_start[index].push_back(cycle + 1);
      end
      word_count <= (word_count == 9) ? 0 : word_count + 1;
      credits <= credits - 1 + int'(credit_in);
    end else begin
      dmp_valid <= 1'b0;
      credits <= credits + int'(credit_in);
      if (credits + int'(credit_in) > 4) begin
        credit_errors = credit_errors + 1;
      end
    end
  end

  always @(posedge clk) begin
    cluster_credits[index] <= credits;
  end

endmodule
