// Context SRAM wrapper

module corr_sram_128x64 (
  input  wire        clk,
  input  wire        scan_en,
  input  wire        ce,
  input  wire        we,
  input  wire [6:0]  addr,
  input  wire [63:0] wdata,
  output reg  [63:0] rdata
);

  wire        macro_clk;
  wire        read_clk;
  wire [63:0] macro_rdata;
  reg         read_pending;

  // The macro's Liberty charges energy on every clock edge, so its clock runs only on an access.
  corr_clock_gate u_macro_gate (
    .clk       (clk),
    .enable    (ce),
    .scan_en   (scan_en),
    .gated_clk (macro_clk)
  );

  fakeram7_128x64 u_macro (
    .clk     (macro_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (macro_rdata)
  );

  // capture read data in the cycle after the read
  always @(posedge clk) begin
    read_pending <= ce & ~we;
  end

  corr_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_pending),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always @(posedge read_clk) begin
    rdata <= macro_rdata;
  end

endmodule
