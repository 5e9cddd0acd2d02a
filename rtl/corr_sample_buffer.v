// Sample buffer

module corr_sample_buffer #(
  parameter LANES = 3
) (
  input  wire                  clk,
  input  wire                  rst,
  input  wire                  scan_en,

  // own band and registered sample broadcast
  input  wire [1:0]            band,
  input  wire                  sb_valid,
  input  wire [1:0]            sb_band,
  input  wire [63:0]           sb_data,

  // lane read ports
  input  wire [LANES-1:0]      rd_req,
  input  wire [LANES*9-1:0]    rd_addr,
  output wire [LANES-1:0]      rd_gnt,
  output wire [LANES-1:0]      rd_valid,
  output reg  [LANES*64-1:0]   rd_data,

  // words in the buffer since the last restart
  output reg  [25:0]           write_point
);

  reg  [25:0]       word_count;
  reg  [25:0]       count_step;
  reg               write_valid;
  reg               write_odd;
  reg  [7:0]        write_addr;
  reg  [63:0]       write_data;
  wire              write_clk;

  reg  [LANES-1:0]  request_even;
  reg  [LANES-1:0]  request_odd;
  reg  [LANES-1:0]  grant_even;
  reg  [LANES-1:0]  grant_odd;
  reg  [1:0]        last_even;
  reg  [1:0]        last_odd;
  reg  [7:0]        read_addr_even;
  reg  [7:0]        read_addr_odd;

  reg  [LANES-1:0]  grant_d1;
  reg  [LANES-1:0]  odd_d1;
  reg  [LANES-1:0]  grant_d2;
  reg  [LANES-1:0]  odd_d2;

  wire              write_even_now;
  wire              write_odd_now;
  wire              ce_even;
  wire              ce_odd;
  wire [7:0]        addr_even;
  wire [7:0]        addr_odd;
  wire [63:0]       rdata_even;
  wire [63:0]       rdata_odd;

  integer l;

  function [LANES-1:0] round_robin;
    input [LANES-1:0] request;
    input [1:0]       last;
    integer k;
    reg     found;
    begin
      round_robin = {LANES{1'b0}};
      found = 1'b0;
      for (k = 0; k < LANES; k = k + 1) begin
        if (!found && request[k] && k > last) begin
          round_robin[k] = 1'b1;
          found = 1'b1;
        end
      end
      for (k = 0; k < LANES; k = k + 1) begin
        if (!found && request[k] && k <= last) begin
          round_robin[k] = 1'b1;
          found = 1'b1;
        end
      end
    end
  endfunction

  function [1:0] lane_index;
    input [LANES-1:0] onehot;
    integer k;
    begin
      lane_index = 2'd0;
      for (k = 0; k < LANES; k = k + 1) begin
        if (onehot[k])
          lane_index = lane_index | k[1:0];
      end
    end
  endfunction

  // count word sets and take the own band's word
  // The count steps on the band 2 word, the last of each set, so a band select in the middle of a set
  // cannot slip the sample index. Steps are at least three cycles apart, so the incremented count is
  // prepared a cycle ahead.
  always @(posedge clk) begin
    if (rst) begin
      word_count  <= 26'd0;
      write_valid <= 1'b0;
    end else begin
      write_valid <= sb_valid & (sb_band == band) & (sb_band != 2'd3);
      if (sb_valid & (sb_band == 2'd3))
        word_count <= 26'd0;
      else if (sb_valid & (sb_band == 2'd2))
        word_count <= count_step;
    end
  end

  always @(posedge clk) begin
    count_step <= word_count + 26'd1;
  end

  corr_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (sb_valid & (sb_band == band)),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always @(posedge write_clk) begin
    write_odd  <= word_count[0];
    write_addr <= word_count[8:1];
    write_data <= sb_data;
  end

  // publish the count once the word is in the macro
  always @(posedge clk) begin
    if (rst)
      write_point <= 26'd0;
    else
      write_point <= word_count;
  end

  // split lane requests by bank
  always @* begin
    for (l = 0; l < LANES; l = l + 1) begin
      request_even[l] = rd_req[l] & ~rd_addr[l*9];
      request_odd[l]  = rd_req[l] &  rd_addr[l*9];
    end
  end

  assign write_even_now = write_valid & ~write_odd;
  assign write_odd_now  = write_valid &  write_odd;

  // grant one read per bank, the write first
  always @* begin
    grant_even = write_even_now ? {LANES{1'b0}} : round_robin(request_even, last_even);
    grant_odd  = write_odd_now  ? {LANES{1'b0}} : round_robin(request_odd, last_odd);
  end

  assign rd_gnt = grant_even | grant_odd;

  always @(posedge clk) begin
    if (rst) begin
      last_even <= 2'd0;
      last_odd  <= 2'd0;
    end else begin
      if (|grant_even)
        last_even <= lane_index(grant_even);
      if (|grant_odd)
        last_odd <= lane_index(grant_odd);
    end
  end

  // select the granted addresses
  always @* begin
    read_addr_even = 8'd0;
    read_addr_odd  = 8'd0;
    for (l = 0; l < LANES; l = l + 1) begin
      if (grant_even[l])
        read_addr_even = read_addr_even | rd_addr[l*9+1 +: 8];
      if (grant_odd[l])
        read_addr_odd = read_addr_odd | rd_addr[l*9+1 +: 8];
    end
  end

  assign ce_even   = write_even_now | (|grant_even);
  assign ce_odd    = write_odd_now  | (|grant_odd);
  assign addr_even = write_even_now ? write_addr : read_addr_even;
  assign addr_odd  = write_odd_now  ? write_addr : read_addr_odd;

  // even and odd words
  corr_sram_256x64 u_even (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ce_even),
    .we      (write_even_now),
    .addr    (addr_even),
    .wdata   (write_data),
    .rdata   (rdata_even)
  );

  corr_sram_256x64 u_odd (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ce_odd),
    .we      (write_odd_now),
    .addr    (addr_odd),
    .wdata   (write_data),
    .rdata   (rdata_odd)
  );

  // track grants to the data two cycles later
  always @(posedge clk) begin
    if (rst) begin
      grant_d1 <= {LANES{1'b0}};
      grant_d2 <= {LANES{1'b0}};
    end else begin
      grant_d1 <= rd_gnt;
      grant_d2 <= grant_d1;
    end
  end

  always @(posedge clk) begin
    odd_d1 <= grant_odd;
    odd_d2 <= odd_d1;
  end

  assign rd_valid = grant_d2;

  // steer each lane's word
  always @* begin
    for (l = 0; l < LANES; l = l + 1)
      rd_data[l*64 +: 64] = odd_d2[l] ? rdata_odd : rdata_even;
  end

endmodule
