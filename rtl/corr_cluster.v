// Correlator cluster

module corr_cluster #(
  parameter LANES = 2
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

  output wire        dmp_valid,
  output wire        dmp_last,
  output wire [63:0] dmp_data,
  input  wire        dmp_credit,

  input  wire        scan_en,
  input  wire        test_mode,
  input  wire [3:0]  scan_in,
  output wire [3:0]  scan_out
);

  // reset register
  reg         rst;

  // port registers
  reg         sb_valid_q;
  reg  [1:0]  sb_band_q;
  reg  [63:0] sb_data_q;
  reg         sw_valid_q;
  reg         sw_update_q;
  reg  [6:0]  sw_slot_q;
  reg  [3:0]  sw_part_q;
  reg  [63:0] sw_data_q;
  reg         dmp_credit_q;

  wire                  restart;
  wire [3:0]            restart_count;

  // write unit
  wire [1:0]            band;
  wire [127:0]          active;
  wire [127:0]          idle;
  wire [8:0]            store_we;
  wire [6:0]            store_addr;
  wire [63:0]           store_data;
  wire                  read_block;
  wire [8:0]            copy_we;
  wire [63:0]           copy_data;
  wire                  copy_touch;
  wire                  copy_command;
  wire [6:0]            copy_slot;
  wire [LANES-1:0]      hit_lane;
  wire [LANES-1:0]      hit_shadow;
  wire                  hit_wb;

  // swap unit
  wire [LANES-1:0]      lane_held;
  wire [LANES*7-1:0]    lane_slot;
  wire [LANES-1:0]      shadow_held;
  wire [LANES*7-1:0]    shadow_slot;
  wire                  wb_held;
  wire [6:0]            wb_slot;
  wire                  handover;
  wire [6:0]            handover_slot;
  wire [LANES-1:0]      dump_offer;
  wire [319:0]          dump_parts;
  wire [255:0]          dump_acc;
  wire [3:0]            dump_epoch;
  wire                  dump_ready;
  wire                  read_req;
  wire [6:0]            read_slot;
  wire                  read_gnt;
  wire [575:0]          read_data;
  wire                  wb_req;
  wire [5:0]            wb_we;
  wire [383:0]          wb_data;
  wire                  wb_gnt;

  // sample buffer
  wire [25:0]           write_point;

  // lanes
  wire [LANES-1:0]      lane_idle;
  wire [LANES-1:0]      lane_start;
  wire [LANES*576-1:0]  lane_ctx;
  wire [LANES-1:0]      lane_abort;
  wire [LANES-1:0]      lane_rd_req;
  wire [LANES*9-1:0]    lane_rd_addr;
  wire [LANES-1:0]      lane_rd_gnt;
  wire [LANES-1:0]      lane_rd_valid;
  wire [LANES*64-1:0]   lane_rd_data;
  wire [LANES-1:0]      lane_done;
  wire [LANES-1:0]      lane_done_ack;
  wire [LANES-1:0]      lane_dump;
  wire [LANES*576-1:0]  lane_ctx_out;
  wire [LANES*256-1:0]  lane_acc_out;

  // register the reset and every input
  // The flow stitches the scan chains, so scan_in, test_mode and sw_last stay unused here.
  always @(posedge clk) begin
    rst <= ~rst_n;
  end

  always @(posedge clk) begin
    sb_valid_q   <= sb_valid;
    sb_band_q    <= sb_band;
    sb_data_q    <= sb_data;
    sw_valid_q   <= sw_valid;
    sw_update_q  <= sw_update;
    sw_slot_q    <= sw_slot;
    sw_part_q    <= sw_part;
    sw_data_q    <= sw_data;
    dmp_credit_q <= dmp_credit;
  end

  assign restart  = sb_valid_q & (sb_band_q == 2'd3);
  assign scan_out = 4'd0;

  corr_write_unit #(
    .LANES (LANES)
  ) u_write (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .sw_valid      (sw_valid_q),
    .sw_update     (sw_update_q),
    .sw_slot       (sw_slot_q),
    .sw_part       (sw_part_q),
    .sw_data       (sw_data_q),
    .restart       (restart),
    .dump_offer    (dump_offer),
    .lane_held     (lane_held),
    .lane_slot     (lane_slot),
    .shadow_held   (shadow_held),
    .shadow_slot   (shadow_slot),
    .wb_held       (wb_held),
    .wb_slot       (wb_slot),
    .band          (band),
    .active        (active),
    .idle          (idle),
    .store_we      (store_we),
    .store_addr    (store_addr),
    .store_data    (store_data),
    .read_block    (read_block),
    .copy_we       (copy_we),
    .copy_data     (copy_data),
    .copy_touch    (copy_touch),
    .copy_command  (copy_command),
    .copy_slot     (copy_slot),
    .hit_lane      (hit_lane),
    .hit_shadow    (hit_shadow),
    .hit_wb        (hit_wb)
  );

  corr_swap_unit #(
    .LANES (LANES)
  ) u_swap (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .write_point   (write_point),
    .active        (active),
    .idle          (idle),
    .restart       (restart),
    .restart_count (restart_count),
    .copy_we       (copy_we),
    .copy_data     (copy_data),
    .copy_touch    (copy_touch),
    .copy_command  (copy_command),
    .copy_slot     (copy_slot),
    .hit_lane      (hit_lane),
    .hit_shadow    (hit_shadow),
    .hit_wb        (hit_wb),
    .lane_held     (lane_held),
    .lane_slot     (lane_slot),
    .shadow_held   (shadow_held),
    .shadow_slot   (shadow_slot),
    .wb_held       (wb_held),
    .wb_slot       (wb_slot),
    .dump_ready    (dump_ready),
    .handover      (handover),
    .handover_slot (handover_slot),
    .dump_parts    (dump_parts),
    .dump_acc      (dump_acc),
    .dump_epoch    (dump_epoch),
    .read_req      (read_req),
    .read_slot     (read_slot),
    .read_gnt      (read_gnt),
    .read_data     (read_data),
    .wb_req        (wb_req),
    .wb_we         (wb_we),
    .wb_data       (wb_data),
    .wb_gnt        (wb_gnt),
    .lane_idle     (lane_idle),
    .lane_start    (lane_start),
    .lane_ctx      (lane_ctx),
    .lane_abort    (lane_abort),
    .lane_done     (lane_done),
    .lane_dump     (lane_dump),
    .lane_ctx_out  (lane_ctx_out),
    .lane_acc_out  (lane_acc_out),
    .lane_done_ack (lane_done_ack),
    .dump_offer    (dump_offer)
  );

  corr_context_store u_store (
    .clk      (clk),
    .scan_en  (scan_en),
    .sw_we    (store_we),
    .sw_addr  (store_addr),
    .sw_data  (store_data),
    .wb_req   (wb_req),
    .wb_we    (wb_we),
    .wb_addr  (wb_slot),
    .wb_data  (wb_data),
    .wb_gnt   (wb_gnt),
    .rd_req   (read_req),
    .rd_block (read_block),
    .rd_addr  (read_slot),
    .rd_gnt   (read_gnt),
    .rd_data  (read_data)
  );

  corr_sample_buffer #(
    .LANES (LANES)
  ) u_buffer (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .band        (band),
    .sb_valid    (sb_valid_q),
    .sb_band     (sb_band_q),
    .sb_data     (sb_data_q),
    .rd_req      (lane_rd_req),
    .rd_addr     (lane_rd_addr),
    .rd_gnt      (lane_rd_gnt),
    .rd_valid    (lane_rd_valid),
    .rd_data     (lane_rd_data),
    .write_point (write_point)
  );

  corr_dump_unit u_dump (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .restart    (restart),
    .restart_count (restart_count),
    .push       (handover),
    .push_slot  (handover_slot),
    .push_parts (dump_parts),
    .push_acc   (dump_acc),
    .push_epoch (dump_epoch),
    .ready      (dump_ready),
    .credit     (dmp_credit_q),
    .dmp_valid  (dmp_valid),
    .dmp_last   (dmp_last),
    .dmp_data   (dmp_data)
  );

  genvar g;
  generate
    for (g = 0; g < LANES; g = g + 1) begin : gen_lane
      corr_lane u_lane (
        .clk      (clk),
        .rst      (rst),
        .idle     (lane_idle[g]),
        .start    (lane_start[g]),
        .ctx      (lane_ctx[g*576 +: 576]),
        .abort    (lane_abort[g]),
        .rd_req   (lane_rd_req[g]),
        .rd_addr  (lane_rd_addr[g*9 +: 9]),
        .rd_gnt   (lane_rd_gnt[g]),
        .rd_valid (lane_rd_valid[g]),
        .rd_data  (lane_rd_data[g*64 +: 64]),
        .done     (lane_done[g]),
        .done_ack (lane_done_ack[g]),
        .dump     (lane_dump[g]),
        .ctx_out  (lane_ctx_out[g*576 +: 576]),
        .acc_out  (lane_acc_out[g*256 +: 256])
      );
    end
  endgenerate

endmodule
