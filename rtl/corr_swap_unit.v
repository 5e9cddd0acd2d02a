// Context swap unit

module corr_swap_unit #(
  parameter LANES = 3
) (
  input  wire                  clk,
  input  wire                  rst,
  input  wire                  scan_en,

  // buffer write point in words
  input  wire [25:0]           write_point,

  // slot flags and restart marker
  input  wire [127:0]          active,
  input  wire [127:0]          idle,
  input  wire                  restart,
  input  wire [3:0]            restart_count,

  // writes to held copies, from the write unit
  input  wire [8:0]            copy_we,
  input  wire [63:0]           copy_data,
  input  wire                  copy_touch,
  input  wire                  copy_command,
  input  wire [6:0]            copy_slot,
  input  wire [LANES-1:0]      hit_lane,
  input  wire [LANES-1:0]      hit_shadow,
  input  wire                  hit_wb,

  // held slots
  output reg  [LANES-1:0]      lane_held,
  output reg  [LANES*7-1:0]    lane_slot,
  output wire [LANES-1:0]      shadow_held,
  output reg  [LANES*7-1:0]    shadow_slot,
  output reg                   wb_held,
  output reg  [6:0]            wb_slot,

  // dump handover
  input  wire                  dump_ready,
  output reg                   handover,
  output reg  [6:0]            handover_slot,
  output wire [319:0]          dump_parts,
  output reg  [255:0]          dump_acc,
  output reg  [3:0]            dump_epoch,

  // context store
  output wire                  read_req,
  output wire [6:0]            read_slot,
  input  wire                  read_gnt,
  input  wire [575:0]          read_data,
  output wire                  wb_req,
  output wire [5:0]            wb_we,
  output reg  [383:0]          wb_data,
  input  wire                  wb_gnt,

  // lanes
  input  wire [LANES-1:0]      lane_idle,
  output wire [LANES-1:0]      lane_start,
  output wire [LANES*576-1:0]  lane_ctx,
  output reg  [LANES-1:0]      lane_abort,
  input  wire [LANES-1:0]      lane_done,
  input  wire [LANES-1:0]      lane_dump,
  input  wire [LANES*576-1:0]  lane_ctx_out,
  input  wire [LANES*256-1:0]  lane_acc_out,
  output wire [LANES-1:0]      lane_done_ack,

  // lanes that finish a visit with a dump in this cycle
  output wire [LANES-1:0]      dump_offer
);

  localparam [29:0] OVERRUN_SAMPLES = 30'd7168;

  // shadow registers
  wire [LANES*576-1:0] shadow_data;
  reg  [LANES-1:0]     shadow_full;
  reg  [LANES-1:0]     fill_a;
  reg  [LANES-1:0]     fill_b;
  reg  [LANES-1:0]     shadow_kill;
  reg  [LANES*9-1:0]   shadow_fresh;
  reg  [LANES*2-1:0]   eval_count;
  reg  [LANES-1:0]     ready_q;
  reg  [LANES-1:0]     overrun_q;
  wire [8:0]           copy_part;
  reg  [575:0]         load_data;
  wire [LANES-1:0]     fill_conflict;

  // lane copies
  reg  [LANES*6-1:0]   lane_mask;
  reg  [LANES*4-1:0]   lane_epoch;

  // write-back register
  reg  [5:0]           wb_mask;
  wire                 wb_clk;

  // scheduler
  reg  [127:0]         eligible;
  reg  [127:0]         waiting;
  reg  [127:0]         waiting_next;
  reg  [127:0]         held_slots;
  reg                  pick_valid;
  reg                  pick_clean;
  reg  [6:0]           pick_slot;
  reg  [127:0]         pick_above;
  reg  [127:0]         pick_upper;
  reg  [127:0]         pick_window;
  wire [127:0]         pick_candidates;
  wire [6:0]           pick_choice;
  reg                  read_gnt_d1;
  reg                  pick_new;
  reg                  command_d1;
  reg                  command_d2;
  reg  [6:0]           command_slot_d1;
  reg  [6:0]           command_slot_d2;
  reg                  restart_d1;
  reg                  point_bit_d1;
  reg                  point_bit_d2;
  reg                  point_bit_d3;
  reg                  point_bit_d4;

  // handover
  reg  [1:0]           handover_last;
  reg  [LANES-1:0]     handover_candidate;
  reg  [LANES-1:0]     ack;
  reg  [LANES-1:0]     ack_next;
  reg  [LANES-1:0]     offered;
  reg  [6:0]           next_slot;
  reg  [575:0]         ack_ctx;
  reg  [5:0]           ack_mask;
  reg                  ack_hit;

  reg  [LANES-1:0]     read_target;
  reg                  target_found;
  wire [LANES-1:0]     startable;
  wire [LANES-1:0]     drop_wait;
  wire [LANES-1:0]     drop_command;
  wire [LANES-1:0]     hit_lane_start;
  wire [LANES-1:0]     abort_set;
  wire                 pick_go;
  wire                 pick_stale;
  wire                 tick;

  integer l;
  integer i;

  function [LANES-1:0] round_robin;
    input [LANES-1:0] request;
    input [1:0]       last;
    integer k;
    reg     found;
    begin
      round_robin = {LANES{1'b0}};
      found = 1'b0;
      for (k = 0; k < LANES; k = k + 1) begin
        if (!found && request[k] && k > last) begin
          round_robin[k] = 1'b1;
          found = 1'b1;
        end
      end
      for (k = 0; k < LANES; k = k + 1) begin
        if (!found && request[k] && k <= last) begin
          round_robin[k] = 1'b1;
          found = 1'b1;
        end
      end
    end
  endfunction

  function [1:0] lane_index;
    input [LANES-1:0] onehot;
    integer k;
    begin
      lane_index = 2'd0;
      for (k = 0; k < LANES; k = k + 1) begin
        if (onehot[k])
          lane_index = lane_index | k[1:0];
      end
    end
  endfunction

  // find the lowest set bit, in groups of 8 so that the priority stays shallow
  function [6:0] lowest_slot;
    input [127:0] bits;
    reg   [127:0] below;
    reg   [15:0]  group_any;
    reg   [15:0]  group_below;
    reg   [127:0] first;
    reg   [127:0] select;
    integer g;
    integer k;
    integer b;
    begin
      for (g = 0; g < 16; g = g + 1) begin
        group_any[g] = |bits[g*8 +: 8];
        below[g*8] = 1'b0;
        for (k = 1; k < 8; k = k + 1)
          below[g*8 + k] = below[g*8 + k - 1] | bits[g*8 + k - 1];
      end
      group_below[0] = 1'b0;
      for (g = 1; g < 16; g = g + 1)
        group_below[g] = group_below[g - 1] | group_any[g - 1];
      for (k = 0; k < 128; k = k + 1)
        first[k] = bits[k] & ~below[k] & ~group_below[k / 8];
      for (b = 0; b < 7; b = b + 1) begin
        for (k = 0; k < 128; k = k + 1)
          select[k] = ((k >> b) & 1) != 0;
        lowest_slot[b] = |(first & select);
      end
    end
  endfunction

  assign shadow_held = shadow_full | fill_a | fill_b;

  // share one load bus per part between the shadows
  // A slot sits in one shadow at most, so a copy write loads one shadow at a time.
  assign copy_part = copy_we & {9{|hit_shadow}};

  always @* begin
    for (i = 0; i < 9; i = i + 1)
      load_data[i*64 +: 64] = copy_part[i] ? copy_data : read_data[i*64 +: 64];
  end

  // -------------------------------------------------------------------------
  // Scheduling

  // collect the held slots
  always @* begin
    held_slots = 128'd0;
    for (l = 0; l < LANES; l = l + 1) begin
      if (lane_held[l])
        held_slots[lane_slot[l*7 +: 7]] = 1'b1;
      if (shadow_held[l])
        held_slots[shadow_slot[l*7 +: 7]] = 1'b1;
    end
    if (wb_held)
      held_slots[wb_slot] = 1'b1;
  end

  always @(posedge clk) begin
    if (rst)
      eligible <= 128'd0;
    else
      eligible <= active & idle & ~held_slots & ~waiting;
  end

  // pick the next slot after the last one, in two steps
  // The window holds the eligible slots above the last pick, or all of them. The pick then takes
  // the lowest window slot that is still eligible, so it lags the slot state by one cycle only.
  always @* begin
    pick_upper = eligible & pick_above;
  end

  always @(posedge clk) begin
    if (rst)
      pick_window <= 128'd0;
    else
      pick_window <= (|pick_upper) ? pick_upper : eligible;
  end

  assign pick_candidates = pick_window & eligible;
  assign pick_choice     = lowest_slot(pick_candidates);

  // The eligible set lags one cycle, so no pick is made in the cycle after a read.
  assign pick_go = ~pick_valid & ~read_gnt_d1 & ~(&shadow_held) & (|pick_candidates) & ~restart & ~restart_d1;

  // drop a pick whose slot a command has met since its flags were sampled
  // The flags behind a pick miss the commands of the cycle before it and of its own cycle, so the
  // cycle after the pick checks those two and its own. The mask of later slots moves then too.
  assign pick_stale = (command_d2 & (command_slot_d2 == pick_slot))
                    | (command_d1 & (command_slot_d1 == pick_slot))
                    | (copy_command & (copy_slot == pick_slot));

  always @(posedge clk) begin
    if (rst) begin
      pick_valid   <= 1'b0;
      pick_new     <= 1'b0;
      pick_above   <= {128{1'b1}};
      read_gnt_d1  <= 1'b0;
      command_d1   <= 1'b0;
      command_d2   <= 1'b0;
      restart_d1   <= 1'b0;
    end else begin
      read_gnt_d1 <= read_gnt;
      command_d1  <= copy_command;
      command_d2  <= command_d1;
      restart_d1  <= restart;
      pick_new    <= pick_go;
      if (pick_new) begin
        for (i = 0; i < 128; i = i + 1)
          pick_above[i] <= i > pick_slot;
      end
      if (pick_go)
        pick_valid <= 1'b1;
      else if (read_gnt | restart | (pick_valid & ~pick_new & ~pick_clean))
        pick_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    command_slot_d1 <= copy_slot;
    command_slot_d2 <= command_slot_d1;
    if (pick_go)
      pick_slot <= pick_choice;
    if (pick_new)
      pick_clean <= ~pick_stale;
    else if (copy_command & (copy_slot == pick_slot))
      pick_clean <= 1'b0;
  end

  assign read_req  = pick_valid & ~pick_new & pick_clean;
  assign read_slot = pick_slot;

  // fill the lowest empty shadow
  always @* begin
    read_target = {LANES{1'b0}};
    target_found = 1'b0;
    for (l = 0; l < LANES; l = l + 1) begin
      if (!target_found && !shadow_held[l]) begin
        read_target[l] = 1'b1;
        target_found = 1'b1;
      end
    end
  end

  // hold back slots whose samples are not in yet
  // A slot found short of samples is not read again until the write point crosses the next
  // multiple of 8 words. The crossing is delayed to match the readiness pipeline.
  always @(posedge clk) begin
    point_bit_d1 <= write_point[3];
    point_bit_d2 <= point_bit_d1;
    point_bit_d3 <= point_bit_d2;
    point_bit_d4 <= point_bit_d3;
  end

  assign tick = point_bit_d3 ^ point_bit_d4;

  always @* begin
    waiting_next = tick ? 128'd0 : waiting;
    for (l = 0; l < LANES; l = l + 1) begin
      if (drop_wait[l])
        waiting_next[shadow_slot[l*7 +: 7]] = 1'b1;
    end
    if (copy_touch)
      waiting_next[copy_slot] = 1'b0;
    if (restart)
      waiting_next = 128'd0;
  end

  always @(posedge clk) begin
    if (rst)
      waiting <= 128'd0;
    else
      waiting <= waiting_next;
  end

  // -------------------------------------------------------------------------
  // Shadow registers and lane starts

  genvar g;
  genvar p;
  generate
    for (g = 0; g < LANES; g = g + 1) begin : gen_lane
      wire [15:0] count;
      wire [15:0] length;
      wire [29:0] index;
      wire [29:0] point;
      wire [14:0] behind_high;
      wire        finished;
      wire [10:0] needed;
      reg  [15:0] behind_low_q;
      reg  [14:0] point_high_q;
      reg  [14:0] index_high_q;
      reg  [16:0] remain_q;
      reg  [29:0] behind_q;
      reg  [10:0] needed_q;

      assign startable[g]      = shadow_full[g] & (eval_count[g*2 +: 2] == 2'd0) & ready_q[g];
      assign lane_start[g]     = startable[g] & lane_idle[g] & ~lane_held[g];
      assign drop_wait[g]      = shadow_full[g] & (eval_count[g*2 +: 2] == 2'd0) & ~ready_q[g];
      assign drop_command[g]   = shadow_full[g] & hit_shadow[g] & copy_command & ~lane_start[g];
      assign hit_lane_start[g] = hit_lane[g] | (lane_start[g] & hit_shadow[g]);
      assign abort_set[g]      = (hit_lane_start[g] & copy_touch) | (restart & (lane_held[g] | lane_start[g]));

      // size the next visit and its distance behind the write point, over three cycles
      // The 30-bit distance is split at bit 15 to keep each carry chain short.
      assign count  = shadow_data[g*576 + 210 +: 16];
      assign length = shadow_data[g*576 + 556 +: 16];
      assign index  = shadow_data[g*576 + 354 +: 30];
      assign point  = {write_point, 4'd0};

      always @(posedge clk) begin
        behind_low_q <= {1'b0, point[14:0]} - {1'b0, index[14:0]};
        point_high_q <= point[29:15];
        index_high_q <= index[29:15];
        remain_q     <= {1'b0, length} - {1'b0, count};
      end

      assign behind_high = point_high_q - index_high_q - {14'd0, behind_low_q[15]};
      assign finished    = remain_q[16] | (remain_q == 17'd0);
      assign needed      = finished ? 11'd4 : ((|remain_q[15:10]) ? 11'd1024 : remain_q[10:0]);

      always @(posedge clk) begin
        behind_q <= {behind_high, behind_low_q[14:0]};
        needed_q <= needed;
      end

      always @(posedge clk) begin
        ready_q[g]   <= ~behind_q[29] & (behind_q >= {19'd0, needed_q});
        overrun_q[g] <= ~behind_q[29] & (behind_q > OVERRUN_SAMPLES);
      end

      // A copy write to another shadow takes the load bus of its part, so a fill of the same part
      // in that cycle is dropped and the slot is read again later.
      assign fill_conflict[g] = fill_b[g] & ~hit_shadow[g] & (|(copy_part & ~shadow_fresh[g*9 +: 9]));

      // step the shadow state
      always @(posedge clk) begin
        if (rst) begin
          fill_a[g]            <= 1'b0;
          fill_b[g]            <= 1'b0;
          shadow_full[g]       <= 1'b0;
          shadow_kill[g]       <= 1'b0;
          eval_count[g*2 +: 2] <= 2'd0;
        end else begin
          fill_a[g] <= read_gnt & read_target[g];
          fill_b[g] <= fill_a[g];

          if (read_gnt & read_target[g])
            shadow_kill[g] <= 1'b0;
          else if ((fill_a[g] | fill_b[g]) & (restart | (hit_shadow[g] & copy_command)))
            shadow_kill[g] <= 1'b1;

          if (fill_b[g])
            shadow_full[g] <= ~(shadow_kill[g] | restart | (hit_shadow[g] & copy_command) | fill_conflict[g]);
          else if (lane_start[g] | drop_wait[g] | drop_command[g] | restart)
            shadow_full[g] <= 1'b0;

          if (fill_b[g] | (shadow_full[g] & hit_shadow[g] & (|copy_we)))
            eval_count[g*2 +: 2] <= 2'd3;
          else if (eval_count[g*2 +: 2] != 2'd0)
            eval_count[g*2 +: 2] <= eval_count[g*2 +: 2] - 2'd1;
        end
      end

      always @(posedge clk) begin
        if (read_gnt & read_target[g])
          shadow_slot[g*7 +: 7] <= pick_slot;
      end

      // merge read data with parts written since the read
      always @(posedge clk) begin
        if (read_gnt & read_target[g])
          shadow_fresh[g*9 +: 9] <= 9'd0;
        else if (hit_shadow[g])
          shadow_fresh[g*9 +: 9] <= shadow_fresh[g*9 +: 9] | copy_we;
      end

      for (p = 0; p < 9; p = p + 1) begin : gen_part
        wire take_copy;
        wire take_read;
        wire part_clk;

        assign take_copy = hit_shadow[g] & copy_we[p];
        assign take_read = fill_b[g] & ~shadow_fresh[g*9 + p] & ~copy_part[p];

        // clock each part only when it loads
        corr_clock_gate u_gate (
          .clk       (clk),
          .enable    (take_copy | take_read),
          .scan_en   (scan_en),
          .gated_clk (part_clk)
        );

        reg [63:0] value;

        always @(posedge part_clk) begin
          value <= load_data[p*64 +: 64];
        end

        assign shadow_data[g*576 + p*64 +: 64] = value;
      end

      // hand the context to the lane with the overrun flag merged
      assign lane_ctx[g*576 +: 576] = {shadow_data[g*576 + 227 +: 349],
                                       shadow_data[g*576 + 226] | overrun_q[g],
                                       shadow_data[g*576 +: 226]};

      // track the lane's slot, skip mask and abort
      always @(posedge clk) begin
        if (rst) begin
          lane_held[g]  <= 1'b0;
          lane_abort[g] <= 1'b0;
        end else begin
          if (lane_start[g])
            lane_held[g] <= 1'b1;
          else if (lane_done_ack[g])
            lane_held[g] <= 1'b0;
          lane_abort[g] <= ~lane_done_ack[g] & (lane_abort[g] | abort_set[g]);
        end
      end

      // The restart count when the visit starts names the epoch of its samples.
      // A marker in the start cycle aborts the visit and counts after it.
      always @(posedge clk) begin
        if (lane_start[g])
          lane_epoch[g*4 +: 4] <= restart_count;
      end

      always @(posedge clk) begin
        if (lane_start[g]) begin
          lane_slot[g*7 +: 7] <= shadow_slot[g*7 +: 7];
          lane_mask[g*6 +: 6] <= hit_lane_start[g] ? copy_we[5:0] : 6'd0;
        end else if (hit_lane[g]) begin
          lane_mask[g*6 +: 6] <= lane_mask[g*6 +: 6] | copy_we[5:0];
        end
      end
    end
  endgenerate

  // -------------------------------------------------------------------------
  // Handover and write-back

  // choose the finished lane a cycle ahead of its acknowledge
  // Only a handover fills the write-back register or the record queue, so both stay free until then.
  always @* begin
    for (l = 0; l < LANES; l = l + 1)
      handover_candidate[l] = lane_held[l] & lane_done[l] & (~lane_dump[l] | dump_ready) & ~ack[l];
    ack_next = (wb_held | (|ack)) ? {LANES{1'b0}} : round_robin(handover_candidate, handover_last);
  end

  assign lane_done_ack = ack;
  assign dump_parts    = ack_ctx[575:256];

  // report each finished dump once, in its first cycle
  always @(posedge clk) begin
    if (rst)
      offered <= {LANES{1'b0}};
    else
      offered <= lane_held & lane_done & lane_dump & ~ack;
  end

  assign dump_offer = lane_held & lane_done & lane_dump & ~offered;

  // register the handover with the acknowledge, to keep the update state off the result select
  always @* begin
    next_slot = 7'd0;
    for (l = 0; l < LANES; l = l + 1) begin
      if (ack_next[l])
        next_slot = next_slot | lane_slot[l*7 +: 7];
    end
  end

  always @(posedge clk) begin
    if (rst)
      handover <= 1'b0;
    else
      handover <= |(ack_next & lane_dump);
  end

  always @(posedge clk) begin
    if (|ack_next)
      handover_slot <= next_slot;
  end

  // select the finished lane's result
  always @* begin
    ack_ctx       = 576'd0;
    dump_acc      = 256'd0;
    dump_epoch    = 4'd0;
    ack_mask      = 6'd0;
    ack_hit       = 1'b0;
    for (l = 0; l < LANES; l = l + 1) begin
      if (ack[l]) begin
        ack_ctx       = ack_ctx | lane_ctx_out[l*576 +: 576];
        dump_acc      = dump_acc | lane_acc_out[l*256 +: 256];
        dump_epoch    = dump_epoch | lane_epoch[l*4 +: 4];
        ack_mask      = ack_mask | lane_mask[l*6 +: 6];
        ack_hit       = ack_hit | hit_lane[l];
      end
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      ack           <= {LANES{1'b0}};
      handover_last <= 2'd0;
      wb_held       <= 1'b0;
    end else begin
      ack <= ack_next;
      if (|ack_next)
        handover_last <= lane_index(ack_next);
      if (|ack)
        wb_held <= 1'b1;
      else if (wb_gnt)
        wb_held <= 1'b0;
    end
  end

  // A write in the handover cycle lands in the lane's mask and moves with it.
  always @(posedge clk) begin
    if (|ack) begin
      wb_slot <= handover_slot;
      wb_mask <= ack_mask | (ack_hit ? copy_we[5:0] : 6'd0);
    end else if (hit_wb) begin
      wb_mask <= wb_mask | copy_we[5:0];
    end
  end

  corr_clock_gate u_wb_gate (
    .clk       (clk),
    .enable    (|ack),
    .scan_en   (scan_en),
    .gated_clk (wb_clk)
  );

  always @(posedge wb_clk) begin
    wb_data <= ack_ctx[383:0];
  end

  assign wb_req = wb_held;
  assign wb_we  = ~wb_mask;

endmodule
