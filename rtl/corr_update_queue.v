// Update record queue
module corr_update_queue #(
  parameter WIDTH = 138
) (
  input  wire             clk,
  input  wire             rst,
  input  wire             push,
  input  wire [WIDTH-1:0] push_data,
  output reg              out_valid,
  input  wire             out_ready,
  output reg  [WIDTH-1:0] out_data
);

  // Keep a second entry behind the output register so a held output loses nothing
  reg             spare_valid;
  reg [WIDTH-1:0] spare_data;

  wire pop = out_valid & out_ready;
  wire head_free = ~out_valid | pop;

  always @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      out_valid <= ~head_free | spare_valid | push;
      spare_valid <= (spare_valid & ~head_free) | (push & (spare_valid | ~head_free));
    end
  end

  // Move the spare entry up, or load the new one where there is room
  always @(posedge clk) begin
    if (head_free & spare_valid)
      out_data <= spare_data;
    else if (head_free & push)
      out_data <= push_data;
  end

  always @(posedge clk) begin
    if (push & (spare_valid | ~head_free))
      spare_data <= push_data;
  end

endmodule
