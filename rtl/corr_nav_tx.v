// Navigation transmit record buffer

module corr_nav_tx (
  input  wire        clk,
  input  wire        rst,
  input  wire        active,
  input  wire        dropped,
  // dump chain, east end
  input  wire        in_valid,
  input  wire        in_last,
  input  wire [63:0] in_data,
  // link pins
  input  wire        nav_tx_credit,
  output reg         nav_tx_valid,
  output reg         nav_tx_last,
  output reg  [63:0] nav_tx_data
);

  // Two whole records. Sending starts in the cycle after a record's last
  // word is stored, so with credits to spare a third record arriving back
  // to back finds the first one gone.
  localparam [4:0] DEPTH  = 5'd20;
  localparam [4:0] RECORD = 5'd10;

  reg         credit_in;
  reg  [64:0] entry [0:19];
  reg  [4:0]  write_pointer;
  reg  [4:0]  read_pointer;
  reg  [4:0]  count;
  reg  [1:0]  records;
  reg         receiving;
  reg         keeping;
  reg         sending;
  reg         discarding;
  reg  [7:0]  credits;
  reg  [7:0]  drop_count;
  reg  [7:0]  carried;
  wire        room;
  wire        keep;
  wire        write;
  wire        refused;
  wire        head_last;
  wire [63:0] head_data;
  wire        send;
  wire        pop;
  wire        header;
  wire        lost;
  wire [7:0]  drop_base;
  wire [7:0]  carried_back;
  wire [9:0]  drop_sum;

  // Register the credit pin with nothing in front of it
  always @(posedge clk) begin
    credit_in <= nav_tx_credit;
  end

  // Keep a record only if all of it fits
  assign room = (count <= DEPTH - RECORD);
  assign keep = receiving ? keeping : room;
  assign write = in_valid && keep;
  assign refused = in_valid && !receiving && !room;

  always @(posedge clk) begin
    if (rst) begin
      receiving <= 1'b0;
    end else if (in_valid) begin
      receiving <= !in_last;
    end
  end

  always @(posedge clk) begin
    if (in_valid) begin
      keeping <= keep;
    end
  end

  always @(posedge clk) begin
    if (write) begin
      entry[write_pointer] <= {in_last, in_data};
    end
  end

  // Send a stored record, one flit per credit
  assign head_last = entry[read_pointer][64];
  assign head_data = entry[read_pointer][63:0];
  assign send = active && (credits != 8'd0) && !discarding && (sending || (records != 2'd0));
  assign header = send && !sending;
  assign pop = send || discarding;

  // Drop the rest of a record cut off by a link drop
  assign lost = dropped && sending;

  always @(posedge clk) begin
    if (rst) begin
      sending <= 1'b0;
      discarding <= 1'b0;
    end else if (lost) begin
      sending <= 1'b0;
      discarding <= 1'b1;
    end else begin
      if (send) begin
        sending <= !head_last;
      end
      if (discarding && head_last) begin
        discarding <= 1'b0;
      end
    end
  end

  // Move the pointers and counts
  always @(posedge clk) begin
    if (rst) begin
      write_pointer <= 5'd0;
      read_pointer <= 5'd0;
      count <= 5'd0;
      records <= 2'd0;
    end else begin
      if (write) begin
        write_pointer <= (write_pointer == DEPTH - 5'd1) ? 5'd0 : write_pointer + 5'd1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == DEPTH - 5'd1) ? 5'd0 : read_pointer + 5'd1;
      end
      if (write && !pop) begin
        count <= count + 5'd1;
      end else if (pop && !write) begin
        count <= count - 5'd1;
      end
      if (write && in_last && !(pop && head_last)) begin
        records <= records + 2'd1;
      end else if (pop && head_last && !(write && in_last)) begin
        records <= records - 2'd1;
      end
    end
  end

  // Count transmit credits, none while the link is down
  always @(posedge clk) begin
    if (rst || !active) begin
      credits <= 8'd0;
    end else if (credit_in && !send && (credits != 8'hff)) begin
      credits <= credits + 8'd1;
    end else if (send && !credit_in) begin
      credits <= credits - 8'd1;
    end
  end

  // Count lost records. A header takes the count along, and the count is
  // only given up when that record's last flit leaves: a record cut by a
  // link drop hands its count back, plus one for itself.
  assign drop_base = header ? 8'd0 : drop_count;
  assign carried_back = lost ? carried : 8'd0;
  assign drop_sum = {2'd0, drop_base} + {2'd0, carried_back} + {9'd0, refused} + {9'd0, lost};

  always @(posedge clk) begin
    if (rst) begin
      drop_count <= 8'd0;
    end else if (drop_sum[9:8] != 2'd0) begin
      drop_count <= 8'hff;
    end else begin
      drop_count <= drop_sum[7:0];
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      carried <= 8'd0;
    end else if (header) begin
      carried <= drop_count;
    end else if (lost || (send && head_last)) begin
      carried <= 8'd0;
    end
  end

  // Drive the link from registers
  always @(posedge clk) begin
    if (rst) begin
      nav_tx_valid <= 1'b0;
      nav_tx_last <= 1'b0;
    end else begin
      nav_tx_valid <= send;
      nav_tx_last <= send && head_last;
    end
  end

  always @(posedge clk) begin
    if (header) begin
      nav_tx_data <= {head_data[63:53], drop_count, head_data[44:0]};
    end else if (send) begin
      nav_tx_data <= head_data;
    end
  end

endmodule
