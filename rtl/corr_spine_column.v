// Spine column

module corr_spine_column #(
  parameter COLUMN = 0
) (
  input  wire        clk,
  // core reset, running west
  input  wire        rst_n_east,
  output reg         rst_n_west,
  // sample broadcast, running east
  input  wire        sb_valid_west,
  input  wire [1:0]  sb_band_west,
  input  wire [63:0] sb_data_west,
  output reg         sb_valid_east,
  output reg  [1:0]  sb_band_east,
  output reg  [63:0] sb_data_east,
  // slot write, running west
  input  wire [7:0]  sw_valid_east,
  input  wire        sw_update_east,
  input  wire        sw_last_east,
  input  wire [6:0]  sw_slot_east,
  input  wire [3:0]  sw_part_east,
  input  wire [63:0] sw_data_east,
  output wire [7:0]  sw_valid_west,
  output reg         sw_update_west,
  output reg         sw_last_west,
  output reg  [6:0]  sw_slot_west,
  output reg  [3:0]  sw_part_west,
  output reg  [63:0] sw_data_west,
  // dump chain, running east
  input  wire        chain_valid_west,
  input  wire        chain_last_west,
  input  wire [63:0] chain_data_west,
  output wire        chain_credit_west,
  output wire        chain_valid_east,
  output wire        chain_last_east,
  output wire [63:0] chain_data_east,
  input  wire        chain_credit_east,
  // dump ports of the column's clusters
  input  wire        upper_dmp_valid,
  input  wire        upper_dmp_last,
  input  wire [63:0] upper_dmp_data,
  output wire        upper_dmp_credit,
  input  wire        lower_dmp_valid,
  input  wire        lower_dmp_last,
  input  wire [63:0] lower_dmp_data,
  output wire        lower_dmp_credit
);

  localparam VALIDS = 2 * COLUMN + 2;

  wire              rst;
  reg  [VALIDS-1:0] sw_valid_stage;

  // Stage the core reset. This register also drives the column's clusters.
  always @(posedge clk) begin
    rst_n_west <= rst_n_east;
  end

  assign rst = !rst_n_west;

  // Stage the sample broadcast
  always @(posedge clk) begin
    if (rst) begin
      sb_valid_east <= 1'b0;
    end else begin
      sb_valid_east <= sb_valid_west;
    end
  end

  always @(posedge clk) begin
    if (sb_valid_west) begin
      sb_band_east <= sb_band_west;
      sb_data_east <= sb_data_west;
    end
  end

  // Stage the slot write bus. Only the valids of this column's clusters and
  // of those to the west go on.
  always @(posedge clk) begin
    if (rst) begin
      sw_valid_stage <= {VALIDS{1'b0}};
    end else begin
      sw_valid_stage <= sw_valid_east[VALIDS-1:0];
    end
  end

  generate
    if (VALIDS < 8) begin : g_valid_pad
      assign sw_valid_west = {{(8 - VALIDS){1'b0}}, sw_valid_stage};
    end else begin : g_valid_full
      assign sw_valid_west = sw_valid_stage;
    end
  endgenerate

  always @(posedge clk) begin
    if (sw_valid_east[VALIDS-1:0] != {VALIDS{1'b0}}) begin
      sw_update_west <= sw_update_east;
      sw_last_west <= sw_last_east;
      sw_slot_west <= sw_slot_east;
      sw_part_west <= sw_part_east;
      sw_data_west <= sw_data_east;
    end
  end

  // Merge the column's dumps into the chain
  corr_dump_merge #(
    .COLUMN   (COLUMN),
    .UPSTREAM (COLUMN != 0),
    .CREDITED (COLUMN != 3)
  ) u_merge (
    .clk          (clk),
    .rst          (rst),
    .up_valid     (chain_valid_west),
    .up_last      (chain_last_west),
    .up_data      (chain_data_west),
    .up_credit    (chain_credit_west),
    .upper_valid  (upper_dmp_valid),
    .upper_last   (upper_dmp_last),
    .upper_data   (upper_dmp_data),
    .upper_credit (upper_dmp_credit),
    .lower_valid  (lower_dmp_valid),
    .lower_last   (lower_dmp_last),
    .lower_data   (lower_dmp_data),
    .lower_credit (lower_dmp_credit),
    .out_valid    (chain_valid_east),
    .out_last     (chain_last_east),
    .out_data     (chain_data_east),
    .out_credit   (chain_credit_east)
  );

endmodule
