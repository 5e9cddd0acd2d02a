// Dump record queue

module corr_dump_unit (
  input  wire          clk,
  input  wire          rst,
  input  wire          scan_en,

  // registered restart marker, and the count of markers since reset
  input  wire          restart,
  output reg  [3:0]    restart_count,

  // record from the swap unit
  input  wire          push,
  input  wire [6:0]    push_slot,
  input  wire [319:0]  push_parts,
  input  wire [255:0]  push_acc,
  input  wire [3:0]    push_epoch,
  output wire          ready,

  // dump port
  input  wire          credit,
  output reg           dmp_valid,
  output reg           dmp_last,
  output reg  [63:0]   dmp_data
);

  reg  [639:0] record;
  reg          record_valid;
  reg  [3:0]   word_index;
  reg  [2:0]   credits;
  reg  [63:0]  next_word;

  wire [63:0]  header;
  wire         send;
  wire         pop;
  wire         record_clk;

  assign send  = record_valid & (credits != 3'd0);
  assign pop   = send & (word_index == 4'd9);

  assign ready = ~record_valid;

  always @(posedge clk) begin
    if (rst)
      record_valid <= 1'b0;
    else if (push)
      record_valid <= 1'b1;
    else if (pop)
      record_valid <= 1'b0;
  end

  // build the record from parts 4 to 8 and the accumulators, word k on bits 64k+63 to 64k
  // The header carries the restart count of the epoch in which the record's last visit started.
  assign header = {4'd1, 7'd0, 8'd0, push_acc[226], push_epoch, 3'd0, push_slot, push_parts[127:98]};

  corr_clock_gate u_record_gate (
    .clk       (clk),
    .enable    (push),
    .scan_en   (scan_en),
    .gated_clk (record_clk)
  );

  always @(posedge record_clk) begin
    record <= {push_parts[127:0], push_parts[319:128], push_acc, header};
  end

  // select the next word
  always @* begin
    case (word_index)
      4'd0:    next_word = record[63:0];
      4'd1:    next_word = record[127:64];
      4'd2:    next_word = record[191:128];
      4'd3:    next_word = record[255:192];
      4'd4:    next_word = record[319:256];
      4'd5:    next_word = record[383:320];
      4'd6:    next_word = record[447:384];
      4'd7:    next_word = record[511:448];
      4'd8:    next_word = record[575:512];
      default: next_word = record[639:576];
    endcase
  end

  // send one word per credit
  always @(posedge clk) begin
    if (rst) begin
      word_index <= 4'd0;
      credits    <= 3'd4;
      dmp_valid  <= 1'b0;
      dmp_last   <= 1'b0;
    end else begin
      credits   <= credits + {2'd0, credit} - {2'd0, send};
      dmp_valid <= send;
      dmp_last  <= pop;
      if (send)
        word_index <= pop ? 4'd0 : word_index + 4'd1;
    end
  end

  // Port registers stay on the ungated clock to keep their clock arrival with the others.
  always @(posedge clk) begin
    if (send)
      dmp_data <= next_word;
  end

  // count restarts
  always @(posedge clk) begin
    if (rst)
      restart_count <= 4'd0;
    else if (restart)
      restart_count <= restart_count + 4'd1;
  end

endmodule
