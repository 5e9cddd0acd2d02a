// Slot write arbiter

module corr_write_arbiter (
  input  wire        clk,
  input  wire        rst,
  // update records from the engine
  input  wire        upd_valid,
  output wire        upd_ready,
  input  wire [2:0]  upd_cluster,
  input  wire [6:0]  upd_slot,
  input  wire [63:0] upd_part6,
  input  wire [63:0] upd_part7,
  // configuration words from the parser
  input  wire        cfg_valid,
  output wire        cfg_ready,
  input  wire [2:0]  cfg_cluster,
  input  wire [6:0]  cfg_slot,
  input  wire [3:0]  cfg_part,
  input  wire        cfg_last,
  input  wire [63:0] cfg_data,
  // slot write bus, east end
  output reg  [7:0]  sw_valid,
  output reg         sw_update,
  output reg         sw_last,
  output reg  [6:0]  sw_slot,
  output reg  [3:0]  sw_part,
  output reg  [63:0] sw_data
);

  reg        second;
  wire       update;
  wire       word_valid;
  wire [2:0] target;

  // Send part 6 of an update, then part 7 in the next cycle. Configuration
  // words wait while either is due, so a record never splits.
  assign update = second || upd_valid;
  assign upd_ready = second;
  assign cfg_ready = !update;
  assign word_valid = update || cfg_valid;
  assign target = update ? upd_cluster : cfg_cluster;

  always @(posedge clk) begin
    if (rst) begin
      second <= 1'b0;
    end else begin
      second <= !second && upd_valid;
    end
  end

  // Select one cluster's valid
  always @(posedge clk) begin
    if (rst) begin
      sw_valid <= 8'd0;
    end else if (word_valid) begin
      sw_valid <= 8'd1 << target;
    end else begin
      sw_valid <= 8'd0;
    end
  end

  always @(posedge clk) begin
    if (update) begin
      sw_update <= 1'b1;
      sw_last <= second;
      sw_slot <= upd_slot;
      sw_part <= second ? 4'd7 : 4'd6;
      sw_data <= second ? upd_part7 : upd_part6;
    end else if (cfg_valid) begin
      sw_update <= 1'b0;
      sw_last <= cfg_last;
      sw_slot <= cfg_slot;
      sw_part <= cfg_part;
      sw_data <= cfg_data;
    end
  end

endmodule
