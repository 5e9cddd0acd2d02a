// Dump chain input buffer

module corr_spine_dump_input (
  input  wire        clk,
  input  wire        rst,
  input  wire        in_valid,
  input  wire        in_last,
  input  wire [63:0] in_data,
  output wire        head_valid,
  output wire        head_last,
  output wire [63:0] head_data,
  input  wire        pop,
  output reg         credit
);

  reg  [64:0] entry [0:3];
  reg  [1:0]  write_pointer;
  reg  [1:0]  read_pointer;
  reg  [2:0]  count;
  wire        empty;
  wire        push;
  wire        drain;

  // Pass the arriving word straight on when nothing waits ahead of it
  assign empty = (count == 3'd0);
  assign push = in_valid && !(empty && pop);
  assign drain = pop && !empty;

  assign head_valid = in_valid || !empty;
  assign head_last = empty ? in_last : entry[read_pointer][64];
  assign head_data = empty ? in_data : entry[read_pointer][63:0];

  // Store words that must wait
  always @(posedge clk) begin
    if (push) begin
      entry[write_pointer] <= {in_last, in_data};
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 3'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (drain) begin
        read_pointer <= read_pointer + 2'd1;
      end
      if (push && !drain) begin
        count <= count + 3'd1;
      end else if (drain && !push) begin
        count <= count - 3'd1;
      end
    end
  end

  // Return one credit for each word taken
  always @(posedge clk) begin
    if (rst) begin
      credit <= 1'b0;
    end else begin
      credit <= pop;
    end
  end

endmodule
