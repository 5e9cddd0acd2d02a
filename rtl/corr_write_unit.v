// Slot write unit

module corr_write_unit #(
  parameter LANES = 3
) (
  input  wire                clk,
  input  wire                rst,
  input  wire                scan_en,

  // registered slot write
  input  wire                sw_valid,
  input  wire                sw_update,
  input  wire [6:0]          sw_slot,
  input  wire [3:0]          sw_part,
  input  wire [63:0]         sw_data,

  // registered restart marker
  input  wire                restart,

  // lanes that finish a visit with a dump in this cycle
  input  wire [LANES-1:0]    dump_offer,

  // slots held by the swap unit
  input  wire [LANES-1:0]    lane_held,
  input  wire [LANES*7-1:0]  lane_slot,
  input  wire [LANES-1:0]    shadow_held,
  input  wire [LANES*7-1:0]  shadow_slot,
  input  wire                wb_held,
  input  wire [6:0]          wb_slot,

  // cluster and slot flags
  output reg  [1:0]          band,
  output reg  [127:0]        active,
  output wire [127:0]        idle,

  // context store write
  output reg  [8:0]          store_we,
  output reg  [6:0]          store_addr,
  output reg  [63:0]         store_data,
  output wire                read_block,

  // copies held by the swap unit
  output wire [8:0]          copy_we,
  output wire [63:0]         copy_data,
  output wire                copy_touch,
  output wire                copy_command,
  output wire [6:0]          copy_slot,
  output reg  [LANES-1:0]    hit_lane,
  output reg  [LANES-1:0]    hit_shadow,
  output wire                hit_wb
);

  reg  [127:0] pending;
  reg  [127:0] discard;
  reg  [127:0] pending_next;
  reg  [127:0] discard_next;
  reg  [127:0] active_next;
  reg  [LANES-1:0] lane_written;

  wire         config_write;
  wire         command;
  wire         band_select;
  wire         update_write;
  wire         update_end;
  wire         update_accept;
  wire [8:0]   part_onehot;
  wire [8:0]   write_parts;
  wire         any_hit;
  wire         store_clk;

  reg          slot_written;
  reg          slot_handed;
  reg          handed_written;
  reg          closed;
  reg          pending_after;
  reg          discarded;

  integer l;
  integer i;

  // decode the slot write
  assign config_write  = sw_valid & ~sw_update & (sw_part <= 4'd8);
  assign command       = sw_valid & ~sw_update & (sw_part == 4'd9);
  assign band_select   = sw_valid & ~sw_update & (sw_part == 4'd10);
  assign update_write  = sw_valid &  sw_update & ((sw_part == 4'd6) | (sw_part == 4'd7));
  assign update_end    = update_write & (sw_part == 4'd7);
  assign update_accept = update_write & pending[sw_slot];

  assign part_onehot = 9'd1 << sw_part;
  assign write_parts = (config_write | update_accept) ? part_onehot : 9'd0;

  // step the update state
  // A slot's dump counts as handed over from the first cycle that its lane reports it, because the
  // visit has ended at the dump's sample even while the record waits for the queue. An update
  // record sees the state before a handover in the same cycle, and a configuration write or command
  // sees it after.
  always @* begin
    for (i = 0; i < 128; i = i + 1) begin
      slot_written = sw_slot == i[6:0];
      slot_handed  = 1'b0;
      handed_written = 1'b0;
      for (l = 0; l < LANES; l = l + 1) begin
        if (dump_offer[l] & (lane_slot[l*7 +: 7] == i[6:0])) begin
          slot_handed = 1'b1;
          handed_written = lane_written[l];
        end
      end
      closed        = update_end & slot_written;
      pending_after = ((pending[i] & ~closed) | slot_handed) & ~handed_written;
      discarded     = (config_write | command) & slot_written & pending_after;

      pending_next[i] = pending_after & ~discarded;
      discard_next[i] = (discard[i] & ~closed & ~slot_handed) | discarded | handed_written;
    end
  end

  // start and stop slots
  // A restart marker in the same cycle as a start command wins, so every slot is stopped after it.
  always @* begin
    for (i = 0; i < 128; i = i + 1) begin
      if (restart)
        active_next[i] = 1'b0;
      else if (command & (sw_slot == i[6:0]))
        active_next[i] = sw_data[0];
      else
        active_next[i] = active[i];
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      pending <= 128'd0;
      discard <= 128'd0;
      active  <= 128'd0;
    end else begin
      pending <= pending_next;
      discard <= discard_next;
      active  <= active_next;
    end
  end

  assign idle = ~pending & ~discard;

  // mark lanes whose slot was written during the visit
  // Such a visit's dump was formed before the write landed, so its update must be dropped.
  always @(posedge clk) begin
    if (rst)
      lane_written <= {LANES{1'b0}};
    else
      lane_written <= (lane_written | hit_lane) & lane_held & ~dump_offer;
  end

  // select the band
  // A core reset leaves the band alone, because the first word set after the reset arrives
  // before the host can select it again.
  always @(posedge clk) begin
    if (band_select)
      band <= sw_data[1:0];
  end

  // register the store write
  always @(posedge clk) begin
    if (rst)
      store_we <= 9'd0;
    else
      store_we <= write_parts;
  end

  corr_clock_gate u_store_gate (
    .clk       (clk),
    .enable    (|write_parts),
    .scan_en   (scan_en),
    .gated_clk (store_clk)
  );

  always @(posedge store_clk) begin
    store_addr <= sw_slot;
    store_data <= sw_data;
  end

  // hold back swap reads while a word is decided
  // The store itself holds them in the next cycle, when the word reaches the macros.
  assign read_block = config_write | command | update_write | restart;

  // compare with the slots held by the swap unit
  // Update records are left out, because a pending slot is never in a lane or a shadow and the
  // write-back copy holds no part that an update writes.
  assign any_hit = config_write | command;

  always @* begin
    for (l = 0; l < LANES; l = l + 1) begin
      hit_lane[l]   = any_hit & lane_held[l]   & (lane_slot[l*7 +: 7] == sw_slot);
      hit_shadow[l] = any_hit & shadow_held[l] & (shadow_slot[l*7 +: 7] == sw_slot);
    end
  end

  assign hit_wb       = any_hit & wb_held & (wb_slot == sw_slot);
  assign copy_we      = config_write ? part_onehot : 9'd0;
  assign copy_data    = sw_data;
  assign copy_touch   = config_write | command;
  assign copy_command = command;
  assign copy_slot    = sw_slot;

endmodule
