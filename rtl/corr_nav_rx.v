// Navigation receive buffer and credits

module corr_nav_rx (
  input  wire        clk,
  input  wire        rst,
  input  wire        active,
  input  wire        dropped,
  // link pins
  input  wire        nav_rx_valid,
  input  wire        nav_rx_last,
  input  wire [63:0] nav_rx_data,
  output reg         nav_rx_credit,
  // to the packet parser
  output wire        head_valid,
  output wire        head_last,
  output wire [63:0] head_data,
  input  wire        pop,
  output reg         abort,
  input  wire        abort_clear
);

  reg         flit_valid;
  reg         flit_last;
  reg  [63:0] flit_data;
  reg  [64:0] entry [0:15];
  reg  [3:0]  write_pointer;
  reg  [3:0]  read_pointer;
  reg  [4:0]  occupancy;
  reg  [4:0]  granted;
  reg  [4:0]  open_count;
  wire [5:0]  committed;
  wire        accept;
  wire        grant;
  wire [4:0]  trim;

  // Register the pins with nothing in front of them
  always @(posedge clk) begin
    flit_valid <= nav_rx_valid;
    flit_last <= nav_rx_last;
    flit_data <= nav_rx_data;
  end

  // Take a flit only against a credit granted on the live link
  assign accept = flit_valid && active && (granted != 5'd0);

  // Grant a credit for each entry that is neither full nor promised
  assign committed = {1'b0, granted} + {1'b0, occupancy};
  assign grant = active && (committed < 6'd16);

  always @(posedge clk) begin
    if (rst) begin
      nav_rx_credit <= 1'b0;
    end else begin
      nav_rx_credit <= grant;
    end
  end

  // Count credits held by the router, zero while the link is down
  always @(posedge clk) begin
    if (rst || !active) begin
      granted <= 5'd0;
    end else if (grant && !accept) begin
      granted <= granted + 5'd1;
    end else if (accept && !grant) begin
      granted <= granted - 5'd1;
    end
  end

  // Store flits
  always @(posedge clk) begin
    if (accept) begin
      entry[write_pointer] <= {flit_last, flit_data};
    end
  end

  assign head_valid = (occupancy != 5'd0) && !dropped;
  assign head_last = entry[read_pointer][64];
  assign head_data = entry[read_pointer][63:0];

  // Remove the flits of a packet left open when the link drops. If the
  // parser has already read part of it, every flit still stored belongs to
  // it, so the buffer empties and the parser is told to abandon the packet.
  assign trim = (open_count < occupancy) ? open_count : occupancy;

  always @(posedge clk) begin
    if (rst) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      occupancy <= 5'd0;
      open_count <= 5'd0;
    end else if (dropped) begin
      write_pointer <= write_pointer - trim[3:0];
      occupancy <= occupancy - trim;
      open_count <= 5'd0;
    end else begin
      if (accept) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 4'd1;
      end
      if (accept && !pop) begin
        occupancy <= occupancy + 5'd1;
      end else if (pop && !accept) begin
        occupancy <= occupancy - 5'd1;
      end
      if (accept && flit_last) begin
        open_count <= 5'd0;
      end else if (accept && (open_count != 5'd17)) begin
        open_count <= open_count + 5'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      abort <= 1'b0;
    end else if (dropped && (open_count > occupancy)) begin
      abort <= 1'b1;
    end else if (abort_clear) begin
      abort <= 1'b0;
    end
  end

endmodule
