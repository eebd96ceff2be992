// Pipelined restoring divider that turns a scaled count difference into a clamped 16-bit error.
module interp_divider
  import cal_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          flush,
  input  logic                          in_valid,
  input  logic [ENS_CUM_WIDTH-1:0]      in_magnitude,  // |M*Cs - C|
  input  logic                          in_negative,
  input  logic [ENS_WIDTH-1:0]          in_divisor,    // ensemble count
  output logic                          out_valid,
  output logic signed [ERROR_WIDTH-1:0] out_error,
  output logic                          out_empty
);

  // The dividend is the magnitude times 64, and the quotient has 15 bits below the clamp. The remainder starts as the
  // magnitude without its low 9 bits, and those 9 bits and then 6 zeros are shifted in, one a step.
  localparam int SCALE_BITS = 6;          // errors in 1/64 LSB
  localparam int STEPS = ERROR_WIDTH - 1;
  localparam int LOW_BITS = STEPS - SCALE_BITS;

  logic                      step_valid     [0:STEPS];
  logic                      step_negative  [0:STEPS];
  logic                      step_empty     [0:STEPS];
  logic [ENS_WIDTH-1:0]      step_divisor   [0:STEPS-1];
  logic [ENS_WIDTH-1:0]      step_remainder [0:STEPS-1];
  logic [STEPS-1:0]          step_digits    [0:STEPS];   // bits still to shift in, then quotient bits

  // INPUT
  assign step_valid[0] = in_valid;
  assign step_negative[0] = in_negative;
  assign step_empty[0] = in_divisor == '0;
  assign step_divisor[0] = in_divisor;
  assign step_remainder[0] = ENS_WIDTH'(in_magnitude[ENS_CUM_WIDTH-1:LOW_BITS]);
  assign step_digits[0] = STEPS'(in_magnitude[LOW_BITS-1:0]);

  // RESTORING STEPS
  for (genvar k = 1; k <= STEPS; k++) begin : step
    localparam int DIGITS = k > LOW_BITS ? k : LOW_BITS;

    logic                   shift_bit;
    logic [ENS_WIDTH:0]     candidate;
    logic [ENS_WIDTH+1:0]   trial;
    logic                   fits;
    logic                   valid_q;
    logic                   negative_q;
    logic                   empty_q;
    logic [DIGITS-1:0]      digits_q;

    assign shift_bit = k <= LOW_BITS ? step_digits[k-1][LOW_BITS-1] : 1'b0;
    assign candidate = {step_remainder[k-1], shift_bit};
    assign trial = {1'b0, candidate} - {2'b0, step_divisor[k-1]};
    assign fits = !trial[ENS_WIDTH+1];

    always_ff @(posedge clk) begin
      if (rst || flush) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= step_valid[k-1];
      end
    end

    always_ff @(posedge clk) begin
      negative_q <= step_negative[k-1];
      empty_q <= step_empty[k-1];
      digits_q <= {step_digits[k-1][DIGITS-2:0], fits};
    end

    assign step_valid[k] = valid_q;
    assign step_negative[k] = negative_q;
    assign step_empty[k] = empty_q;
    assign step_digits[k] = STEPS'(digits_q);

    if (k < STEPS) begin : carry
      logic                 saturate;
      logic [ENS_WIDTH-1:0] remainder_q;
      logic [ENS_WIDTH-1:0] divisor_q;

      // Clamp test beside the first step. A clamped code continues with a zero divisor, so every later step sets its
      // quotient bit and the quotient comes out as 32767.
      if (k == 1) begin : clamp
        assign saturate = step_remainder[0] >= step_divisor[0];
      end else begin : no_clamp
        assign saturate = 1'b0;
      end

      always_ff @(posedge clk) begin
        remainder_q <= fits ? trial[ENS_WIDTH-1:0] : candidate[ENS_WIDTH-1:0];
        divisor_q <= saturate ? '0 : step_divisor[k-1];
      end

      assign step_remainder[k] = remainder_q;
      assign step_divisor[k] = divisor_q;
    end
  end

  // SIGN AND EMPTY MARKER
  logic signed [ERROR_WIDTH-1:0] quotient;

  assign quotient = {1'b0, step_digits[STEPS]};

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= step_valid[STEPS];
    end
  end

  always_ff @(posedge clk) begin
    if (step_empty[STEPS]) begin
      out_error <= ERROR_EMPTY;
    end else if (step_negative[STEPS]) begin
      out_error <= -quotient;
    end else begin
      out_error <= quotient;
    end
    out_empty <= step_empty[STEPS];
  end

endmodule
