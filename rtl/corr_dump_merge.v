// Dump chain merge node of one column

module corr_dump_merge #(
  parameter COLUMN   = 0,
  parameter UPSTREAM = 1,
  parameter CREDITED = 1
) (
  input  wire        clk,
  input  wire        rst,
  // chain from the column to the west
  input  wire        up_valid,
  input  wire        up_last,
  input  wire [63:0] up_data,
  output wire        up_credit,
  // upper-row cluster
  input  wire        upper_valid,
  input  wire        upper_last,
  input  wire [63:0] upper_data,
  output wire        upper_credit,
  // lower-row cluster
  input  wire        lower_valid,
  input  wire        lower_last,
  input  wire [63:0] lower_data,
  output wire        lower_credit,
  // chain to the east
  output reg         out_valid,
  output reg         out_last,
  output reg  [63:0] out_data,
  input  wire        out_credit
);

  localparam [2:0] UPPER_CLUSTER = 2 * COLUMN;
  localparam [2:0] LOWER_CLUSTER = 2 * COLUMN + 1;

  wire [2:0]  head_valid;
  wire [2:0]  head_last;
  wire [63:0] head_data0;
  wire [63:0] head_data1;
  wire [63:0] head_data2;
  wire [2:0]  pop;
  reg         locked;
  reg  [1:0]  owner;
  reg  [1:0]  previous;
  wire [1:0]  pick;
  wire        can_send;
  wire        send;
  reg         pick_last;
  reg  [63:0] pick_data;
  reg  [63:0] send_data;

  // Choose the next record, starting after the input served last
  function [1:0] round_robin;
    input [2:0] request;
    input [1:0] last_served;
    begin
      case (last_served)
        2'd0: round_robin = request[1] ? 2'd1 : (request[2] ? 2'd2 : 2'd0);
        2'd1: round_robin = request[2] ? 2'd2 : (request[0] ? 2'd0 : 2'd1);
        default: round_robin = request[0] ? 2'd0 : (request[1] ? 2'd1 : 2'd2);
      endcase
    end
  endfunction

  // Input buffers, four words each
  generate
    if (UPSTREAM) begin : g_upstream
      corr_spine_dump_input u_up (
        .clk        (clk),
        .rst        (rst),
        .in_valid   (up_valid),
        .in_last    (up_last),
        .in_data    (up_data),
        .head_valid (head_valid[0]),
        .head_last  (head_last[0]),
        .head_data  (head_data0),
        .pop        (pop[0]),
        .credit     (up_credit)
      );
    end else begin : g_no_upstream
      assign head_valid[0] = 1'b0;
      assign head_last[0] = 1'b0;
      assign head_data0 = 64'd0;
      assign up_credit = 1'b0;
    end
  endgenerate

  corr_spine_dump_input u_upper (
    .clk        (clk),
    .rst        (rst),
    .in_valid   (upper_valid),
    .in_last    (upper_last),
    .in_data    (upper_data),
    .head_valid (head_valid[1]),
    .head_last  (head_last[1]),
    .head_data  (head_data1),
    .pop        (pop[1]),
    .credit     (upper_credit)
  );

  corr_spine_dump_input u_lower (
    .clk        (clk),
    .rst        (rst),
    .in_valid   (lower_valid),
    .in_last    (lower_last),
    .in_data    (lower_data),
    .head_valid (head_valid[2]),
    .head_last  (head_last[2]),
    .head_data  (head_data2),
    .pop        (pop[2]),
    .credit     (lower_credit)
  );

  // Credits for the next node's upstream buffer
  generate
    if (CREDITED) begin : g_credits
      reg [2:0] credits;

      always @(posedge clk) begin
        if (rst) begin
          credits <= 3'd4;
        end else if (send && !out_credit) begin
          credits <= credits - 3'd1;
        end else if (out_credit && !send) begin
          credits <= credits + 3'd1;
        end
      end

      assign can_send = (credits != 3'd0);
    end else begin : g_free
      assign can_send = 1'b1;
    end
  endgenerate

  // Stay with one input until its record ends
  assign pick = locked ? owner : round_robin(head_valid, previous);

  always @(*) begin
    case (pick)
      2'd0: begin
        pick_last = head_last[0];
        pick_data = head_data0;
      end
      2'd1: begin
        pick_last = head_last[1];
        pick_data = head_data1;
      end
      default: begin
        pick_last = head_last[2];
        pick_data = head_data2;
      end
    endcase
  end

  assign send = head_valid[pick] && can_send;
  assign pop[0] = send && (pick == 2'd0);
  assign pop[1] = send && (pick == 2'd1);
  assign pop[2] = send && (pick == 2'd2);

  always @(posedge clk) begin
    if (rst) begin
      locked <= 1'b0;
      owner <= 2'd0;
      previous <= 2'd2;
    end else if (send) begin
      locked <= !pick_last;
      owner <= pick;
      if (pick_last) begin
        previous <= pick;
      end
    end
  end

  // Write the cluster number into the header of a local record
  always @(*) begin
    send_data = pick_data;
    if (!locked && (pick == 2'd1)) begin
      send_data[39:37] = UPPER_CLUSTER;
    end else if (!locked && (pick == 2'd2)) begin
      send_data[39:37] = LOWER_CLUSTER;
    end
  end

  // Register the chain output
  always @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= send;
    end
  end

  always @(posedge clk) begin
    if (send) begin
      out_last <= pick_last;
      out_data <= send_data;
    end
  end

endmodule
