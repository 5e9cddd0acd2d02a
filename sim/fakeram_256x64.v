// Behavioural model of fakeram_256x64

module fakeram_256x64 (
  output reg  [63:0] rd_out,
  input  wire [7:0]  addr_in,
  input  wire        we_in,
  input  wire [63:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  // Read data is only good after an enabled read, so every other edge leaves a fixed pattern.
  localparam [63:0] GARBAGE = 64'hdead_beef_0bad_f00d;

  reg [63:0] mem [0:255];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
        rd_out       <= GARBAGE;
      end else begin
        rd_out <= mem[addr_in];
      end
    end else begin
      rd_out <= GARBAGE;
    end
  end

endmodule
