// Scan shift testbench

module scan_shift_tb;

  parameter CHAINS = 4;
  parameter CYCLES = 64;
  parameter CHAIN_FILE = "chains.mem";

  // Each chain sees a 0011 pattern, phase-shifted by its index, with a
  // marker of six ones between zeros that starts at a cycle of its own.
  // Polarity 1 means scan_out is the inverse of scan_in.
  localparam MARKER_RUN = 6;

  reg               clk;
  reg               scan_en;
  reg               test_mode;
  reg  [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;

  reg  [31:0]       chain_table [0:CHAINS-1];
  reg  [CHAINS-1:0] observed [0:CYCLES-1];

  integer cycle;
  integer chain;
  integer length;
  integer inverted;
  integer errors;
  integer first_error;
  integer found;
  integer start;
  integer offset;
  integer passed;
  integer failed;
  reg     expected;
  reg     level;
  reg     run;

  scan_dut u_dut (
    .clk       (clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  function integer marker_start;
    input integer index;
    begin
      marker_start = 8 + 3 * (index % 11);
    end
  endfunction

  function stimulus;
    input integer index;
    input integer step;
    integer from;
    begin
      from = marker_start(index);
      if (step >= from && step < from + MARKER_RUN)
        stimulus = 1'b1;
      else if (step == from - 1 || step == from + MARKER_RUN)
        stimulus = 1'b0;
      else
        stimulus = ((step + index) >> 1) & 1;
    end
  endfunction

  initial begin
    // Read the chains: bit 31 is the polarity, the rest the length
    $readmemh(CHAIN_FILE, chain_table);
    clk = 1'b0;
    scan_en = 1'b1;
    test_mode = 1'b1;
    scan_in = {CHAINS{1'b0}};
    #5;

    // Shift, observing each scan output before the rising edge
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      observed[cycle] = scan_out;
      for (chain = 0; chain < CHAINS; chain = chain + 1)
        scan_in[chain] = stimulus(chain, cycle);
      #5 clk = 1'b1;
      #5 clk = 1'b0;
      if (cycle % 1024 == 1023)
        $display("shifted %0d of %0d cycles", cycle + 1, CYCLES);
    end

    // Compare each chain's output with its input, length cycles later
    passed = 0;
    failed = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      length = chain_table[chain] & 32'h7fff_ffff;
      inverted = chain_table[chain] >> 31;
      errors = 0;
      first_error = -1;
      for (cycle = 0; cycle + length < CYCLES; cycle = cycle + 1) begin
        expected = stimulus(chain, cycle) ^ inverted;
        if (observed[cycle + length][chain] !== expected) begin
          if (errors == 0)
            first_error = cycle + length;
          errors = errors + 1;
        end
      end
      if (length == 0 || length + 2 * MARKER_RUN >= CYCLES) begin
        $display("FAIL chain %0d: length %0d does not fit %0d cycles", chain, length, CYCLES);
        failed = failed + 1;
      end else if (errors == 0) begin
        if (inverted)
          $display("PASS chain %0d: length %0d, inverted", chain, length);
        else
          $display("PASS chain %0d: length %0d, true", chain, length);
        passed = passed + 1;
      end else begin
        // Find the marker to tell what the chain did instead
        found = -1;
        for (start = 1; start + MARKER_RUN < CYCLES && found < 0; start = start + 1) begin
          level = observed[start][chain];
          run = (level === 1'b0 || level === 1'b1) && observed[start - 1][chain] === !level
                && observed[start + MARKER_RUN][chain] === !level;
          for (offset = 1; offset < MARKER_RUN; offset = offset + 1)
            run = run && observed[start + offset][chain] === level;
          if (run)
            found = start;
        end
        if (found < 0)
          $display("FAIL chain %0d: expected length %0d (polarity %0d), %0d of %0d bits differ from cycle %0d, no marker seen",
                   chain, length, inverted, errors, CYCLES - length, first_error);
        else
          $display("FAIL chain %0d: expected length %0d (polarity %0d), %0d of %0d bits differ from cycle %0d, marker after %0d cycles (polarity %0d)",
                   chain, length, inverted, errors, CYCLES - length, first_error,
                   found - marker_start(chain), !observed[found][chain]);
        failed = failed + 1;
      end
    end
    $display("shift: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
