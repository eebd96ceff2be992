// Radix-4 restoring divider giving a 24-bit quotient and an overflow flag.
module fit_divider (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [55:0] dividend,
  input  logic [29:0] divisor,
  input  logic [31:0] divisor_triple,
  output logic [23:0] quotient,
  output logic        overflow
);

  logic               busy;
  logic [31:0]        remainder;
  logic [23:0]        pending_bits;
  logic [3:0]         steps_left;
  logic               checking;
  logic [31:0]        trial;
  logic signed [32:0] minus_one;
  logic signed [32:0] minus_two;
  logic signed [32:0] minus_three;
  logic [31:0]        next_remainder;
  logic [1:0]         next_digit;

  // TRIAL SUBTRACTIONS
  // The first cycle compares the top of the dividend with the divisor alone, since a quotient of 2^24 or more overflows.
  assign trial = checking ? remainder : {remainder[29:0], pending_bits[23:22]};
  assign minus_one = $signed({1'b0, trial}) - $signed({3'b000, divisor});
  assign minus_two = $signed({1'b0, trial}) - $signed({2'b00, divisor, 1'b0});
  assign minus_three = $signed({1'b0, trial}) - $signed({1'b0, divisor_triple});

  always_comb begin
    next_digit = 2'd0;
    next_remainder = trial;
    if (!minus_one[32]) begin
      next_digit = 2'd1;
      next_remainder = minus_one[31:0];
    end
    if (!minus_two[32]) begin
      next_digit = 2'd2;
      next_remainder = minus_two[31:0];
    end
    if (!minus_three[32]) begin
      next_digit = 2'd3;
      next_remainder = minus_three[31:0];
    end
  end

  // ITERATION
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      checking <= 1'b0;
      steps_left <= '0;
    end else if (start) begin
      busy <= 1'b1;
      checking <= 1'b1;
      steps_left <= 4'd12;
    end else if (checking) begin
      checking <= 1'b0;
    end else if (busy) begin
      steps_left <= steps_left - 4'd1;
      busy <= steps_left != 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      remainder <= dividend[55:24];
      pending_bits <= dividend[23:0];
      quotient <= '0;
    end else if (checking) begin
      overflow <= !minus_one[32];
    end else if (busy) begin
      remainder <= next_remainder;
      pending_bits <= {pending_bits[21:0], 2'b00};
      quotient <= {quotient[21:0], next_digit};
    end
  end

endmodule
