// Lane sample window and buffer reads
module corr_lane_fetch (
  input  wire        clk,
  input  wire        rst,
  input  wire        active,
  input  wire        start,
  input  wire        abort,
  input  wire        stop,
  input  wire [8:0]  start_address,
  input  wire        setup,
  input  wire [6:0]  setup_words,
  input  wire        advance,
  input  wire [3:0]  offset,
  output reg         rd_req,
  output reg  [8:0]  rd_addr,
  input  wire        rd_gnt,
  input  wire        rd_valid,
  input  wire [63:0] rd_data,
  output reg         current_valid,
  output reg         next_valid,
  output wire        reads_idle,
  output reg  [15:0] samples
);

  reg        granted;
  reg [6:0]  words_left;
  reg [63:0] current_word;
  reg [63:0] next_word;

  wire accepted = rd_req & rd_gnt;
  wire [6:0] words = setup ? setup_words : words_left;
  wire shift = advance & offset[3] & offset[2];

  // Count words held, arriving or granted
  wire [2:0] held = {2'b00, current_valid} + {2'b00, next_valid} + {2'b00, rd_valid} + {2'b00, granted};

  // Allow one word beyond the window only while the current word is sure to retire first.
  // With both window words present the lane issues every cycle, so the current word is
  // shifted out within four cycles, and a word requested now arrives no earlier than that.
  wire room = (held <= 3'd1) | (current_valid & (next_valid ^ rd_valid) & ~granted);
  wire allow_idle = active & ~stop & (words != 7'd0) & room;
  wire allow_granted = ~stop & (words > 7'd1) & (held == 3'd0);

  // Request words in order
  always @(posedge clk)
    if (rst)
      rd_req <= 1'b0;
    else if (start)
      rd_req <= ~abort;
    else if (rd_req)
      rd_req <= ~rd_gnt | allow_granted;
    else
      rd_req <= allow_idle;

  always @(posedge clk)
    if (rst)
      granted <= 1'b0;
    else
      granted <= accepted;

  always @(posedge clk)
    if (start)
      rd_addr <= start_address;
    else if (accepted)
      rd_addr <= rd_addr + 9'd1;

  // Count the words still to request, sized one cycle after the start and taking a grant
  // in that cycle into account
  always @(posedge clk)
    if (setup | accepted)
      words_left <= words - {6'd0, accepted};

  assign reads_idle = ~rd_req & ~granted;

  // Keep two words in order
  always @(posedge clk)
    if (start) begin
      current_valid <= 1'b0;
      next_valid <= 1'b0;
    end else if (shift) begin
      current_valid <= next_valid | rd_valid;
      next_valid <= next_valid & rd_valid;
    end else begin
      current_valid <= current_valid | rd_valid;
      next_valid <= next_valid | (current_valid & rd_valid);
    end

  // Drop a word that finds the window full, which happens only after a stop
  always @(posedge clk)
    if (shift | ~current_valid)
      current_word <= next_valid ? next_word : rd_data;

  always @(posedge clk)
    if (rd_valid & (shift | ~next_valid))
      next_word <= rd_data;

  // Align four samples
  wire [127:0] pair = {next_word, current_word};

  always @(posedge clk)
    samples <= pair[{1'b0, offset, 2'b00} +: 16];

endmodule
