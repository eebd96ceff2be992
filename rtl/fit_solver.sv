// Least-squares offset and gain of each slice from the interpolation lanes' fit sums.
module fit_solver
  import cal_pkg::*;
#(
  parameter int INTERP_LANES = 4
) (
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic                                  cal_flush,
  input  logic [7:0]                            window_lo,
  input  logic [7:0]                            window_hi,
  input  logic [11:0]                           slice_mask,
  input  logic                                  bin_strobe,
  input  logic [5:0]                            bin_word,
  input  logic [3:0]                            bin_nonempty,
  input  logic                                  pass_commit,
  output logic                                  pass_consumed,
  input  logic [INTERP_LANES-1:0][1:0][23:0]    lane_sum_e,
  input  logic [INTERP_LANES-1:0][1:0][31:0]    lane_sum_xe,
  output logic                                  fit_valid,
  input  logic                                  fit_ready,
  output logic [3:0]                            fit_slice,
  output logic [15:0]                           fit_offset,
  output logic [23:0]                           fit_gain,
  output logic [7:0]                            fit_flags
);

  localparam int GROUP = 12 / INTERP_LANES;
  localparam int LANE_BITS = INTERP_LANES > 1 ? $clog2(INTERP_LANES) : 1;
  localparam int DIVIDE_CYCLES = 14;

  // Slice schedule, in cycles after the sums are taken
  localparam logic [5:0] STEP_GAIN_DIVIDE = 6'd6;
  localparam logic [5:0] STEP_GAIN_DONE = STEP_GAIN_DIVIDE + 6'(DIVIDE_CYCLES);
  localparam logic [5:0] STEP_OFFSET_DONE = STEP_GAIN_DONE + 6'(DIVIDE_CYCLES);

  typedef enum logic [2:0] {
    ST_IDLE,
    ST_STATS,
    ST_DENOMINATOR,
    ST_SCAN,
    ST_SLICE
  } state_t;

  state_t state;
  logic [5:0] step;

  // WINDOW STATISTICS
  // The squares step by one word per strobe, so the bin stream must run words 0 to 63 in order.
  logic        stream_valid;
  logic [5:0]  stream_word;
  logic [3:0]  stream_nonempty;
  logic        stream_start;
  logic [3:0]  bin_selected;
  logic [7:0]  bin_x [4];
  logic [15:0] square_now [4];
  logic [15:0] square_next [4];

  logic        pair_valid;
  logic        pair_first;
  logic        pair_last;
  logic [1:0]  pair_count [2];
  logic [8:0]  pair_x [2];
  logic [16:0] pair_square [2];

  logic        word_valid;
  logic        word_first;
  logic        word_last;
  logic [2:0]  word_count;
  logic [9:0]  word_x;
  logic [17:0] word_square;

  logic [8:0]  stat_count;
  logic [15:0] stat_sum_x;
  logic [20:0] stat_sum_xx;
  logic        stats_done;

  assign stream_start = stream_valid && stream_word == 6'd0;

  always_ff @(posedge clk) begin
    if (rst || cal_flush) begin
      stream_valid <= 1'b0;
    end else begin
      stream_valid <= bin_strobe;
    end
    stream_word <= bin_word;
    stream_nonempty <= bin_nonempty;
  end

  // Code b has x = b - 128, and the square of x + 4 is the square of x plus 8x + 16.
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      bin_selected[j] = stream_nonempty[j] && {stream_word, 2'(j)} >= window_lo && {stream_word, 2'(j)} <= window_hi;
      bin_x[j] = {~stream_word[5], stream_word[4:0], 2'(j)};
      square_now[j] = stream_start ? 16'((128 - j) * (128 - j)) : square_next[j];
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      if (stream_valid) begin
        square_next[j] <= square_now[j] + {{5{bin_x[j][7]}}, bin_x[j], 3'd0} + 16'd16;
      end
    end
  end

  // Pair stage
  always_ff @(posedge clk) begin
    if (rst || cal_flush) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= stream_valid;
    end
    pair_first <= stream_start;
    pair_last <= stream_word == 6'd63;
    for (int g = 0; g < 2; g++) begin
      pair_count[g] <= 2'(bin_selected[2*g]) + 2'(bin_selected[2*g+1]);
      pair_x[g] <= (bin_selected[2*g] ? 9'($signed(bin_x[2*g])) : 9'd0) + (bin_selected[2*g+1] ? 9'($signed(bin_x[2*g+1])) : 9'd0);
      pair_square[g] <= (bin_selected[2*g] ? 17'(square_now[2*g]) : 17'd0) + (bin_selected[2*g+1] ? 17'(square_now[2*g+1]) : 17'd0);
    end
  end

  // Word stage
  always_ff @(posedge clk) begin
    if (rst || cal_flush) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= pair_valid;
    end
    word_first <= pair_first;
    word_last <= pair_last;
    word_count <= 3'(pair_count[0]) + 3'(pair_count[1]);
    word_x <= 10'($signed(pair_x[0])) + 10'($signed(pair_x[1]));
    word_square <= 18'(pair_square[0]) + 18'(pair_square[1]);
  end

  // Running sums
  always_ff @(posedge clk) begin
    if (rst || cal_flush) begin
      stats_done <= 1'b0;
    end else begin
      stats_done <= word_valid && word_last;
    end
    if (word_valid) begin
      if (word_first) begin
        stat_count <= 9'(word_count);
        stat_sum_x <= 16'($signed(word_x));
        stat_sum_xx <= 21'(word_square);
      end else begin
        stat_count <= stat_count + 9'(word_count);
        stat_sum_x <= stat_sum_x + 16'($signed(word_x));
        stat_sum_xx <= stat_sum_xx + 21'(word_square);
      end
    end
  end

  // SUMS OF THE SLICE IN HAND
  logic [LANE_BITS-1:0] scan_lane;
  logic [2:0]           scan_pass;
  logic [3:0]           scan_slice;
  logic [1:0]           passes_ready;
  logic                 scan_open;
  logic                 scan_masked;
  logic                 take;
  logic                 skip;
  logic                 pass_end;
  logic signed [23:0]   sum_e;
  logic signed [31:0]   sum_xe;
  logic [15:0]          slice_mask_wide;

  assign slice_mask_wide = {4'd0, slice_mask};

  assign scan_open = state == ST_SCAN && passes_ready != 2'd0 && !cal_flush;
  assign scan_masked = slice_mask_wide[scan_slice];
  assign take = scan_open && !scan_masked && !fit_valid;
  assign skip = scan_open && scan_masked;
  assign pass_end = (take || skip) && scan_lane == LANE_BITS'(INTERP_LANES - 1);

  // With three lanes the 2-bit index has a code past the last lane, which reset never
  // leaves in it but a power-up can. That code reads lane 0, so no state reads outside the arrays.
  logic [LANE_BITS-1:0] read_lane;

  assign read_lane = 32'(scan_lane) < INTERP_LANES ? scan_lane : '0;

  always_ff @(posedge clk) begin
    if (take) begin
      sum_e <= lane_sum_e[read_lane][scan_pass[0]];
      sum_xe <= lane_sum_xe[read_lane][scan_pass[0]];
      fit_slice <= scan_slice;
    end
  end

  // MULTIPLIER OPERANDS
  // The product of the sum of squares and the error sum is taken in two halves, upper 6 bits first.
  logic signed [31:0] multiplicand;
  logic signed [15:0] multiplier;
  logic signed [47:0] product;

  always_comb begin
    multiplicand = '0;
    multiplier = '0;
    if (state == ST_DENOMINATOR && step == 6'd0) begin
      multiplicand = 32'(stat_sum_xx);
      multiplier = 16'(stat_count);
    end
    if (state == ST_DENOMINATOR && step == 6'd1) begin
      multiplicand = 32'($signed(stat_sum_x));
      multiplier = stat_sum_x;
    end
    if (state == ST_SLICE && step == 6'd0) begin
      multiplicand = sum_xe;
      multiplier = 16'(stat_count);
    end
    if (state == ST_SLICE && step == 6'd1) begin
      multiplicand = 32'(sum_e);
      multiplier = stat_sum_x;
    end
    if (state == ST_SLICE && step == 6'd4) begin
      multiplicand = 32'(sum_e);
      multiplier = 16'(stat_sum_xx[20:15]);
    end
    if (state == ST_SLICE && step == 6'd5) begin
      multiplicand = 32'(sum_e);
      multiplier = 16'(stat_sum_xx[14:0]);
    end
    if (state == ST_SLICE && step == 6'd6) begin
      multiplicand = sum_xe;
      multiplier = stat_sum_x;
    end
  end

  fit_multiplier u_multiplier (
    .clk          (clk),
    .multiplicand (multiplicand),
    .multiplier   (multiplier),
    .product      (product)
  );

  // PRODUCT DIFFERENCES
  // Products leave the multiplier three cycles after issue. Each pair is loaded, subtracted, then made positive.
  logic               combine_load;
  logic               combine_shift;
  logic               combine_subtract;
  logic               combine_absolute;
  logic signed [54:0] combine;
  logic signed [54:0] combine_left;
  logic signed [54:0] combine_right;
  logic               combine_carry;
  logic               combine_negative;

  assign combine_load = (state == ST_DENOMINATOR && step == 6'd3) || (state == ST_SLICE && (step == 6'd3 || step == 6'd7));
  assign combine_shift = state == ST_SLICE && step == 6'd8;
  assign combine_subtract = (state == ST_DENOMINATOR && step == 6'd4) || (state == ST_SLICE && (step == 6'd4 || step == 6'd9));
  assign combine_absolute = state == ST_SLICE && (step == 6'd5 || step == 6'd10);

  always_comb begin
    combine_left = combine;
    if (combine_shift) begin
      combine_left = combine <<< 15;
    end
    if (combine_absolute && combine[54]) begin
      combine_left = ~combine;
    end
  end

  assign combine_right = combine_subtract ? ~55'(product) : (combine_shift ? 55'(product) : 55'd0);
  assign combine_carry = combine_subtract || (combine_absolute && combine[54]);

  always_ff @(posedge clk) begin
    if (combine_load) begin
      combine <= 55'(product);
    end else if (combine_shift || combine_subtract || combine_absolute) begin
      combine <= combine_left + combine_right + 55'(combine_carry);
    end
    if (combine_absolute) begin
      combine_negative <= combine[54];
    end
  end

  // DENOMINATOR
  logic [29:0] denominator;
  logic [31:0] denominator_triple;
  logic        degenerate;
  logic        gain_negative;

  always_ff @(posedge clk) begin
    if (state == ST_DENOMINATOR && step == 6'd5) begin
      denominator <= combine[29:0];
      degenerate <= combine[54] || combine == 55'd0;
    end
    if (state == ST_DENOMINATOR && step == 6'd6) begin
      denominator_triple <= 32'(denominator) + {1'b0, denominator, 1'b0};
    end
    if (state == ST_SLICE && step == 6'd6) begin
      gain_negative <= combine_negative;
    end
  end

  // DIVISIONS
  // Gain divides |numerator| * 1024 and offset |numerator| * 256, so both clamp tests fall on quotient bit 23.
  logic        divide_start;
  logic [55:0] dividend;
  logic [23:0] quotient;
  logic        overflow;
  logic        quotient_clamp;
  logic [22:0] gain_magnitude;
  logic [14:0] offset_magnitude;

  assign divide_start = state == ST_SLICE && (step == STEP_GAIN_DIVIDE || step == STEP_GAIN_DONE);
  assign dividend = step == STEP_GAIN_DIVIDE ? {combine[45:0], 10'd0} : {combine[47:0], 8'd0};

  fit_divider u_divider (
    .clk            (clk),
    .rst            (rst),
    .start          (divide_start),
    .dividend       (dividend),
    .divisor        (denominator),
    .divisor_triple (denominator_triple),
    .quotient       (quotient),
    .overflow       (overflow)
  );

  assign quotient_clamp = overflow || quotient[23];
  assign gain_magnitude = quotient_clamp ? 23'h7FFFFF : quotient[22:0];
  assign offset_magnitude = quotient_clamp ? 15'h7FFF : quotient[22:8];

  // RESULT SLOT
  always_ff @(posedge clk) begin
    if (rst || cal_flush) begin
      fit_valid <= 1'b0;
    end else if (state == ST_SLICE && step == STEP_OFFSET_DONE) begin
      fit_valid <= 1'b1;
    end else if (fit_ready) begin
      fit_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (state == ST_SLICE && step == STEP_GAIN_DONE) begin
      fit_flags <= '0;
      if (degenerate) begin
        fit_gain <= '0;
        fit_flags[FLAG_DEGENERATE] <= 1'b1;
      end else begin
        fit_gain <= gain_negative ? -{1'b0, gain_magnitude} : {1'b0, gain_magnitude};
        fit_flags[FLAG_GAIN_CLAMP] <= quotient_clamp;
      end
    end
    if (state == ST_SLICE && step == STEP_OFFSET_DONE) begin
      if (degenerate) begin
        fit_offset <= '0;
      end else begin
        fit_offset <= combine_negative ? -{1'b0, offset_magnitude} : {1'b0, offset_magnitude};
        fit_flags[FLAG_OFFSET_CLAMP] <= quotient_clamp;
      end
    end
  end

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (rst || cal_flush) begin
      state <= ST_IDLE;
      step <= '0;
      scan_lane <= '0;
      scan_pass <= '0;
      scan_slice <= '0;
      passes_ready <= '0;
      pass_consumed <= 1'b0;
    end else begin
      pass_consumed <= pass_end;
      passes_ready <= passes_ready + 2'(pass_commit) - 2'(pass_end);
      step <= step + 6'd1;

      if (take || skip) begin
        if (pass_end) begin
          scan_lane <= '0;
          scan_pass <= scan_pass + 3'd1;
          scan_slice <= 4'(scan_pass) + 4'd1;
        end else begin
          scan_lane <= scan_lane + LANE_BITS'(1);
          scan_slice <= scan_slice + 4'(GROUP);
        end
      end

      case (state)
        ST_IDLE: begin
        end
        ST_STATS: begin
          if (stats_done) begin
            state <= ST_DENOMINATOR;
            step <= '0;
          end
        end
        ST_DENOMINATOR: begin
          if (step == 6'd7) begin
            state <= ST_SCAN;
          end
        end
        ST_SCAN: begin
          if (pass_end && scan_pass == 3'(GROUP - 1)) begin
            state <= take ? ST_SLICE : ST_IDLE;
          end else if (take) begin
            state <= ST_SLICE;
          end
          step <= '0;
        end
        ST_SLICE: begin
          if (step == STEP_OFFSET_DONE) begin
            state <= scan_pass == 3'(GROUP) ? ST_IDLE : ST_SCAN;
          end
        end
        default: begin
          state <= ST_IDLE;
        end
      endcase

      // A new bin stream starts a new run.
      if (stream_start) begin
        state <= ST_STATS;
        scan_lane <= '0;
        scan_pass <= '0;
        scan_slice <= '0;
        passes_ready <= '0;
      end
    end
  end

endmodule
