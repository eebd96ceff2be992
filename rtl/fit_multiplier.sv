// Three-stage signed 32 by 16 multiplier for the fit solver.
module fit_multiplier (
  input  logic               clk,
  input  logic signed [31:0] multiplicand,
  input  logic signed [15:0] multiplier,
  output logic signed [47:0] product
);

  localparam int WIDTH = 48;
  localparam int DIGITS = 8;

  logic signed [31:0] multiplicand_reg;
  logic signed [15:0] multiplier_reg;
  logic [16:0]        booth_bits;
  logic [2:0]         digit;
  logic [32:0]        magnitude;
  logic [32:0]        selected;
  logic [WIDTH-1:0]   correction;
  logic [WIDTH-1:0]   partial [9];
  logic [WIDTH-1:0]   level1 [6];
  logic [WIDTH-1:0]   level2 [4];
  logic [WIDTH-1:0]   level3 [3];
  logic [WIDTH-1:0]   tree_sum;
  logic [WIDTH-1:0]   tree_carry;
  logic [WIDTH-1:0]   sum_reg;
  logic [WIDTH-1:0]   carry_reg;

  function automatic logic [WIDTH-1:0] majority(input logic [WIDTH-1:0] x,
                                                input logic [WIDTH-1:0] y,
                                                input logic [WIDTH-1:0] z);
    return ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  // OPERAND REGISTERS
  always_ff @(posedge clk) begin
    multiplicand_reg <= multiplicand;
    multiplier_reg <= multiplier;
  end

  // BOOTH PARTIAL PRODUCTS
  // A negative digit adds the inverted multiple here and its +1 through the correction row.
  assign booth_bits = {multiplier_reg, 1'b0};

  always_comb begin
    correction = '0;
    digit = '0;
    magnitude = '0;
    selected = '0;
    for (int k = 0; k < DIGITS; k++) begin
      digit = booth_bits[2*k +: 3];
      magnitude = '0;
      if (digit == 3'b001 || digit == 3'b010 || digit == 3'b101 || digit == 3'b110) begin
        magnitude = {multiplicand_reg[31], multiplicand_reg};
      end
      if (digit == 3'b011 || digit == 3'b100) begin
        magnitude = {multiplicand_reg, 1'b0};
      end
      selected = digit[2] ? ~magnitude : magnitude;
      partial[k] = {{(WIDTH - 33){selected[32]}}, selected} << (2 * k);
      correction[2*k] = digit[2];
    end
    partial[8] = correction;
  end

  // CARRY-SAVE TREE
  always_comb begin
    for (int g = 0; g < 3; g++) begin
      level1[2*g] = partial[3*g] ^ partial[3*g+1] ^ partial[3*g+2];
      level1[2*g+1] = majority(partial[3*g], partial[3*g+1], partial[3*g+2]);
    end

    for (int g = 0; g < 2; g++) begin
      level2[2*g] = level1[3*g] ^ level1[3*g+1] ^ level1[3*g+2];
      level2[2*g+1] = majority(level1[3*g], level1[3*g+1], level1[3*g+2]);
    end

    level3[0] = level2[0] ^ level2[1] ^ level2[2];
    level3[1] = majority(level2[0], level2[1], level2[2]);
    level3[2] = level2[3];

    tree_sum = level3[0] ^ level3[1] ^ level3[2];
    tree_carry = majority(level3[0], level3[1], level3[2]);
  end

  always_ff @(posedge clk) begin
    sum_reg <= tree_sum;
    carry_reg <= tree_carry;
  end

  // FINAL ADD
  always_ff @(posedge clk) begin
    product <= signed'(sum_reg + carry_reg);
  end

endmodule
