// Discriminator divider
module corr_divider #(
  parameter WIDTH = 22
) (
  input  wire             clk,
  input  wire             rst,
  input  wire             start,
  input  wire [WIDTH:0]   numerator,
  input  wire [WIDTH-1:0] divisor,
  input  wire [WIDTH+1:0] divisor_triple,
  input  wire             negative,
  output reg              done,
  output reg  [15:0]      quotient,
  output reg  [16:0]      quotient_less_one
);

  // A numerator of at least twice the divisor saturates, so 15 quotient bits cover the rest.
  // The start cycle takes bit 14 by one subtraction, and seven radix-4 cycles take the other
  // bits against the divisor, its double and its triple. Each cycle registers all four
  // candidate remainders with a one-hot select, so the select drives the remainder
  // multiplexer from flip-flops. The result is valid from done until the next start.
  reg              busy;
  reg  [2:0]       cycle;
  reg  [WIDTH-1:0] divisor_held;
  reg  [WIDTH+1:0] triple_held;
  reg              negative_held;
  reg              divisor_zero;
  reg              saturate;
  reg  [WIDTH-1:0] candidate_zero;
  reg  [WIDTH:0]   candidate_one;
  reg  [WIDTH-1:0] candidate_two;
  reg  [WIDTH-1:0] candidate_three;
  reg  [3:0]       select;
  reg  [1:0]       digit;
  reg  [13:0]      bits;
  reg  [13:0]      bits_less_one;

  // Take bit 14 in the start cycle
  wire [WIDTH+1:0] first_difference = {1'b0, numerator} - {2'b00, divisor};
  wire             first_bit = ~first_difference[WIDTH+1];

  // Pick the remainder of the previous step
  wire [WIDTH-1:0] remainder = ({WIDTH{select[0]}} & candidate_zero)
                             | ({WIDTH{select[1]}} & candidate_one[WIDTH-1:0])
                             | ({WIDTH{select[2]}} & candidate_two)
                             | ({WIDTH{select[3]}} & candidate_three);

  // Subtract each multiple of the divisor from four times the remainder
  wire [WIDTH+2:0] scaled = {1'b0, remainder, 2'b00};
  wire [WIDTH+2:0] minus_one = scaled - {3'b000, divisor_held};
  wire [WIDTH+2:0] minus_two = scaled - {2'b00, divisor_held, 1'b0};
  wire [WIDTH+2:0] minus_three = scaled - {1'b0, triple_held};
  wire             at_least_one = ~minus_one[WIDTH+2];
  wire             at_least_two = ~minus_two[WIDTH+2];
  wire             at_least_three = ~minus_three[WIDTH+2];

  // Sequence the cycles
  wire last = busy & (cycle == 3'd7);

  always @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= last;
      if (start)
        busy <= 1'b1;
      else if (last)
        busy <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (start)
      cycle <= 3'd1;
    else if (busy)
      cycle <= cycle + 3'd1;
  end

  // Hold the operands and the special cases
  always @(posedge clk) begin
    if (start) begin
      divisor_held <= divisor;
      triple_held <= divisor_triple;
      negative_held <= negative;
      divisor_zero <= divisor == {WIDTH{1'b0}};
    end
  end

  // Saturate when the numerator less the divisor still reaches the divisor
  always @(posedge clk) begin
    if (busy & (cycle == 3'd1))
      saturate <= select[1] & (candidate_one >= {1'b0, divisor_held});
  end

  // Register the candidates and the select, with the digit in flip-flops of its own so that
  // the select fans out to the multiplexer alone
  always @(posedge clk) begin
    if (start) begin
      candidate_zero <= numerator[WIDTH-1:0];
      candidate_one <= first_difference[WIDTH:0];
      select <= first_bit ? 4'b0010 : 4'b0001;
      digit <= {1'b0, first_bit};
    end else if (busy) begin
      candidate_zero <= scaled[WIDTH-1:0];
      candidate_one <= minus_one[WIDTH:0];
      candidate_two <= minus_two[WIDTH-1:0];
      candidate_three <= minus_three[WIDTH-1:0];
      select[0] <= ~at_least_one;
      select[1] <= at_least_one & ~at_least_two;
      select[2] <= at_least_two & ~at_least_three;
      select[3] <= at_least_three;
      digit[1] <= at_least_two;
      digit[0] <= at_least_three | (at_least_one & ~at_least_two);
    end
  end

  // Collect the digits, and the quotient less one beside them so that negation is an inversion
  always @(posedge clk) begin
    if (start) begin
      bits <= 14'd0;
      bits_less_one <= 14'h3fff;
    end else if (busy) begin
      bits <= {bits[11:0], digit};
      bits_less_one <= (digit == 2'd0) ? {bits_less_one[11:0], 2'b11} : {bits[11:0], digit - 2'd1};
    end
  end

  // Form the signed result from the last digit
  wire [15:0] magnitude = {bits, digit};
  wire [15:0] magnitude_less_one = (digit == 2'd0) ? {bits_less_one, 2'b11} : {bits, digit - 2'd1};

  always @(*) begin
    if (divisor_zero) begin
      quotient = 16'h0000;
      quotient_less_one = 17'h1ffff;
    end else if (saturate & negative_held) begin
      quotient = 16'h8000;
      quotient_less_one = 17'h17fff;
    end else if (saturate) begin
      quotient = 16'h7fff;
      quotient_less_one = 17'h07ffe;
    end else if (negative_held) begin
      quotient = ~magnitude_less_one;
      quotient_less_one = ~{1'b0, magnitude};
    end else begin
      quotient = magnitude;
      quotient_less_one = {magnitude_less_one[15], magnitude_less_one};
    end
  end

endmodule
