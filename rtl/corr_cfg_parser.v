// Receive packet parser

module corr_cfg_parser (
  input  wire        clk,
  input  wire        rst,
  // receive buffer head
  input  wire        head_valid,
  input  wire        head_last,
  input  wire [63:0] head_data,
  output reg         pop,
  input  wire        abort,
  output wire        abort_clear,
  // configuration words to the write arbiter
  output reg         out_valid,
  output reg  [2:0]  out_cluster,
  output reg  [6:0]  out_slot,
  output reg  [3:0]  out_part,
  output reg         out_last,
  output reg  [63:0] out_data,
  input  wire        out_ready
);

  localparam [1:0] IDLE  = 2'd0;
  localparam [1:0] PARTS = 2'd1;
  localparam [1:0] START = 2'd2;
  localparam [1:0] DROP  = 2'd3;

  localparam [3:0] PART_COMMAND = 4'd9;
  localparam [3:0] PART_BAND    = 4'd10;

  reg  [1:0]  state;
  reg  [1:0]  next_state;
  reg  [2:0]  cluster;
  reg  [6:0]  slot;
  reg  [8:0]  parts_left;
  reg         start_after;
  wire        out_free;
  wire [3:0]  packet_type;
  wire        header_start_only;
  wire [8:0]  parts_after;
  reg  [3:0]  part_index;
  reg         emit;
  reg  [2:0]  emit_cluster;
  reg  [6:0]  emit_slot;
  reg  [3:0]  emit_part;
  reg         emit_last;
  reg  [63:0] emit_data;
  wire        take_header;

  assign out_free = !out_valid || out_ready;
  assign packet_type = head_data[63:60];

  // A header alone that asks for a start has nothing to wait for
  assign header_start_only = head_data[40] && (head_data[49:41] == 9'd0);

  // Find the lowest part still expected
  assign parts_after = parts_left & (parts_left - 9'd1);

  always @(*) begin
    casez (parts_left)
      9'b????????1: part_index = 4'd0;
      9'b???????10: part_index = 4'd1;
      9'b??????100: part_index = 4'd2;
      9'b?????1000: part_index = 4'd3;
      9'b????10000: part_index = 4'd4;
      9'b???100000: part_index = 4'd5;
      9'b??1000000: part_index = 4'd6;
      9'b?10000000: part_index = 4'd7;
      default:      part_index = 4'd8;
    endcase
  end

  // Decode the buffer head in each state
  always @(*) begin
    next_state = state;
    pop = 1'b0;
    emit = 1'b0;
    emit_cluster = cluster;
    emit_slot = slot;
    emit_part = PART_COMMAND;
    emit_last = 1'b0;
    emit_data = 64'd0;
    case (state)
      IDLE: begin
        if (head_valid && (packet_type == 4'd1)) begin
          // Send the stop command, if asked for, before any part
          if (out_free || !head_data[39]) begin
            pop = 1'b1;
            emit = head_data[39];
            emit_cluster = head_data[59:57];
            emit_slot = head_data[56:50];
            emit_last = head_last && !header_start_only;
            if (!head_last) begin
              next_state = PARTS;
            end else if (header_start_only) begin
              next_state = START;
            end
          end
        end else if (head_valid && (packet_type == 4'd2)) begin
          if (out_free) begin
            pop = 1'b1;
            emit = 1'b1;
            emit_cluster = head_data[59:57];
            emit_slot = 7'd0;
            emit_part = PART_BAND;
            emit_last = 1'b1;
            emit_data = {62'd0, head_data[1:0]};
            if (!head_last) begin
              next_state = DROP;
            end
          end
        end else if (head_valid) begin
          pop = 1'b1;
          if (!head_last) begin
            next_state = DROP;
          end
        end
      end
      PARTS: begin
        if (head_valid && (parts_left == 9'd0)) begin
          // Drop flits beyond the mask, and send no start
          pop = 1'b1;
          next_state = head_last ? IDLE : DROP;
        end else if (head_valid && out_free) begin
          pop = 1'b1;
          emit = 1'b1;
          emit_part = part_index;
          emit_data = head_data;
          emit_last = head_last && !(start_after && (parts_after == 9'd0));
          if (head_last && start_after && (parts_after == 9'd0)) begin
            next_state = START;
          end else if (head_last) begin
            next_state = IDLE;
          end
        end
      end
      START: begin
        if (out_free) begin
          emit = 1'b1;
          emit_last = 1'b1;
          emit_data = 64'd1;
          next_state = IDLE;
        end
      end
      default: begin
        if (head_valid) begin
          pop = 1'b1;
          if (head_last) begin
            next_state = IDLE;
          end
        end
      end
    endcase

    // Abandon a packet cut off by a link drop
    if (abort) begin
      next_state = IDLE;
      pop = 1'b0;
      emit = 1'b0;
    end
  end

  assign abort_clear = abort;

  always @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      state <= next_state;
    end
  end

  // Keep the fields of a slot configuration header
  assign take_header = pop && (state == IDLE) && (packet_type == 4'd1);

  always @(posedge clk) begin
    if (take_header) begin
      cluster <= head_data[59:57];
      slot <= head_data[56:50];
      start_after <= head_data[40];
    end
  end

  always @(posedge clk) begin
    if (take_header) begin
      parts_left <= head_data[49:41];
    end else if (emit && (state == PARTS)) begin
      parts_left <= parts_after;
    end
  end

  // Hold one word for the arbiter
  always @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else if (emit) begin
      out_valid <= 1'b1;
    end else if (out_ready) begin
      out_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (emit) begin
      out_cluster <= emit_cluster;
      out_slot <= emit_slot;
      out_part <= emit_part;
      out_last <= emit_last;
      out_data <= emit_data;
    end
  end

endmodule
