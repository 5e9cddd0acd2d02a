// Context store

module corr_context_store (
  input  wire          clk,
  input  wire          scan_en,

  // slot write port, never stalled
  input  wire [8:0]    sw_we,
  input  wire [6:0]    sw_addr,
  input  wire [63:0]   sw_data,

  // swap write-back of parts 0 to 5
  input  wire          wb_req,
  input  wire [5:0]    wb_we,
  input  wire [6:0]    wb_addr,
  input  wire [383:0]  wb_data,
  output wire          wb_gnt,

  // swap read of a whole context
  input  wire          rd_req,
  input  wire          rd_block,
  input  wire [6:0]    rd_addr,
  output wire          rd_gnt,
  output wire [575:0]  rd_data
);

  wire [8:0] wb_write;

  // give way to slot writes, then write back, then read
  // A write-back only waits for a slot write to one of its own macros. A read also waits while the
  // write unit holds a word that has not reached the macros, so that a copy loaded by the read sees it.
  assign wb_gnt   = wb_req & ~(|(wb_we & sw_we[5:0]));
  assign wb_write = {3'b000, wb_we & {6{wb_gnt}}};
  assign rd_gnt   = rd_req & ~rd_block & ~(|sw_we) & ~wb_gnt;

  genvar m;
  generate
    for (m = 0; m < 9; m = m + 1) begin : gen_part
      wire        ce;
      wire        we;
      wire [6:0]  addr;
      wire [63:0] wdata;

      assign ce    = sw_we[m] | wb_write[m] | rd_gnt;
      assign we    = sw_we[m] | wb_write[m];
      assign addr  = sw_we[m] ? sw_addr : (wb_write[m] ? wb_addr : rd_addr);

      if (m < 6) begin : gen_swap_part
        assign wdata = sw_we[m] ? sw_data : wb_data[m*64 +: 64];
      end else begin : gen_config_part
        assign wdata = sw_data;
      end

      corr_sram_128x64 u_sram (
        .clk     (clk),
        .scan_en (scan_en),
        .ce      (ce),
        .we      (we),
        .addr    (addr),
        .wdata   (wdata),
        .rdata   (rd_data[m*64 +: 64])
      );
    end
  endgenerate

endmodule
