// Interpolation lane: per-code error, error write-back and fit sums for one slice a pass.
module interp_lane
  import cal_pkg::*;
#(
  parameter int INTERP_LANES = 4,
  localparam int GROUP = SLICES / INTERP_LANES,
  localparam int PASS_BITS = GROUP > 1 ? $clog2(GROUP) : 1
) (
  input  logic                                      clk,
  input  logic                                      rst,
  input  logic                                      cal_flush,
  input  logic [3:0]                                unmasked_count,  // M
  input  logic [CODE_WIDTH-1:0]                     window_lo,
  input  logic [CODE_WIDTH-1:0]                     window_hi,
  input  logic                                      pass_start,
  input  logic [PASS_BITS-1:0]                      pass_index,
  input  logic                                      pass_rd_en,
  input  logic [GROUP-1:0][HIST_WORD_WIDTH-1:0]     slice_rd_data,
  input  logic [ENS_WORD_WIDTH-1:0]                 bc_data,
  output logic                                      wb_en,
  output logic [WORD_ADDR_WIDTH-1:0]                wb_addr,
  output logic [HIST_WORD_WIDTH-1:0]                wb_data,
  output logic                                      busy,
  output logic [1:0][SUM_ERROR_WIDTH-1:0]           sum_e,
  output logic [1:0][SUM_CODE_ERROR_WIDTH-1:0]      sum_xe
);

  // PASS STATE
  logic pass_active;
  logic store_valid;

  always_ff @(posedge clk) begin
    if (rst || cal_flush) begin
      pass_active <= 1'b0;
    end else if (pass_start) begin
      pass_active <= 1'b1;
    end else if (store_valid) begin
      pass_active <= 1'b0;
    end
  end

  assign busy = pass_active;

  // PASS SETTINGS
  // M and the pass index are taken at the start of the pass, which keeps the paths from their registers local.
  logic [3:0]           pass_unmasked_count;
  logic [PASS_BITS-1:0] pass_slice;

  always_ff @(posedge clk) begin
    if (pass_start) begin
      pass_unmasked_count <= unmasked_count;
      pass_slice <= pass_index;
    end
  end

  // READ RETURN
  logic [READ_LATENCY-1:0] fetch_valid;

  always_ff @(posedge clk) begin
    if (rst || cal_flush) begin
      fetch_valid <= '0;
    end else begin
      fetch_valid <= {fetch_valid[READ_LATENCY-2:0], pass_rd_en};
    end
  end

  // BIN SHIFT REGISTER
  // Both words are registered at the lane as they arrive, then shifted down one bin a cycle, so position 0 always
  // holds the code in hand. The next word lands on the edge that retires bin 3.
  logic [HIST_WORD_WIDTH-1:0]                   slice_word;
  logic [BINS_PER_WORD-1:0]                     bin_valid;
  logic [BINS_PER_WORD-1:0][HIST_WIDTH-1:0]     bin_hits;
  logic [BINS_PER_WORD-1:0][ENS_WIDTH-1:0]      bin_count;
  logic [BINS_PER_WORD-1:0][ENS_CUM_WIDTH-1:0]  bin_cumulative;

  always_comb begin
    slice_word = '0;
    for (int g = 0; g < GROUP; g++) begin
      if (pass_slice == PASS_BITS'(g)) begin
        slice_word = slice_rd_data[g];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || cal_flush) begin
      bin_valid <= '0;
    end else if (fetch_valid[READ_LATENCY-1]) begin
      bin_valid <= '1;
    end else begin
      bin_valid <= bin_valid >> 1;
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < BINS_PER_WORD - 1; j++) begin
      if (fetch_valid[READ_LATENCY-1]) begin
        bin_hits[j] <= slice_word[HIST_WIDTH*j +: HIST_WIDTH];
        bin_count[j] <= bc_data[ENS_FIELD_WIDTH*j +: ENS_WIDTH];
        bin_cumulative[j] <= bc_data[ENS_FIELD_WIDTH*j+ENS_WIDTH +: ENS_CUM_WIDTH];
      end else begin
        bin_hits[j] <= bin_hits[j+1];
        bin_count[j] <= bin_count[j+1];
        bin_cumulative[j] <= bin_cumulative[j+1];
      end
    end
  end

  // The top position loads every cycle, since it is read only after a load.
  always_ff @(posedge clk) begin
    bin_hits[BINS_PER_WORD-1] <= slice_word[HIST_WIDTH*(BINS_PER_WORD-1) +: HIST_WIDTH];
    bin_count[BINS_PER_WORD-1] <= bc_data[ENS_FIELD_WIDTH*(BINS_PER_WORD-1) +: ENS_WIDTH];
    bin_cumulative[BINS_PER_WORD-1] <= bc_data[ENS_FIELD_WIDTH*(BINS_PER_WORD-1)+ENS_WIDTH +: ENS_CUM_WIDTH];
  end

  // SCALED CUMULATIVE COUNT
  // M has four bits, so its product with the hits is four rows that join the running sum in one adder tree.
  logic                          running_valid;
  logic [ENS_WIDTH-1:0]          scaled_hits;
  logic [ENS_CUM_WIDTH-1:0]      running_sum;    // M times the slice's cumulative count
  logic [ENS_WIDTH-1:0]          running_count;
  logic [ENS_CUM_WIDTH-1:0]      running_cumulative;

  assign scaled_hits = ENS_WIDTH'(bin_hits[0]) * ENS_WIDTH'(pass_unmasked_count);

  always_ff @(posedge clk) begin
    if (rst || cal_flush) begin
      running_valid <= 1'b0;
    end else begin
      running_valid <= bin_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    if (pass_start) begin
      running_sum <= '0;
    end else if (bin_valid[0]) begin
      running_sum <= running_sum + ENS_CUM_WIDTH'(scaled_hits);
    end
  end

  always_ff @(posedge clk) begin
    running_count <= bin_count[0];
    running_cumulative <= bin_cumulative[0];
  end

  // DIFFERENCE MAGNITUDE
  logic                          difference_valid;
  logic [ENS_CUM_WIDTH-1:0]      difference_magnitude;
  logic                          difference_negative;
  logic [ENS_WIDTH-1:0]          difference_count;
  logic [ENS_CUM_WIDTH:0]        excess;
  logic [ENS_CUM_WIDTH-1:0]      shortfall;

  assign excess = {1'b0, running_sum} - {1'b0, running_cumulative};
  assign shortfall = running_cumulative - running_sum;

  always_ff @(posedge clk) begin
    if (rst || cal_flush) begin
      difference_valid <= 1'b0;
    end else begin
      difference_valid <= running_valid;
    end
  end

  always_ff @(posedge clk) begin
    difference_negative <= excess[ENS_CUM_WIDTH];
    difference_magnitude <= excess[ENS_CUM_WIDTH] ? shortfall : excess[ENS_CUM_WIDTH-1:0];
    difference_count <= running_count;
  end

  // DIVISION
  logic                          error_valid;
  logic signed [ERROR_WIDTH-1:0] error_value;
  logic                          error_empty;

  interp_divider u_divider (
    .clk          (clk),
    .rst          (rst),
    .flush        (cal_flush),
    .in_valid     (difference_valid),
    .in_magnitude (difference_magnitude),
    .in_negative  (difference_negative),
    .in_divisor   (difference_count),
    .out_valid    (error_valid),
    .out_error    (error_value),
    .out_empty    (error_empty)
  );

  // CODE AND WINDOW
  // Errors leave the divider in code order, so a count of them gives each one's code.
  logic [CODE_WIDTH-1:0] error_code;
  logic [CODE_WIDTH-1:0] next_code;
  logic                  error_in_window;

  assign next_code = error_code + 1'b1;

  always_ff @(posedge clk) begin
    if (pass_start) begin
      error_code <= '0;
      error_in_window <= window_lo == '0;
    end else if (error_valid) begin
      error_code <= next_code;
      error_in_window <= next_code >= window_lo && next_code <= window_hi;
    end
  end

  // WRITE-BACK
  logic [HIST_WORD_WIDTH-HIST_WIDTH-1:0] error_word;   // the word's first three errors

  always_ff @(posedge clk) begin
    if (error_valid) begin
      error_word <= {error_value, error_word[HIST_WORD_WIDTH-HIST_WIDTH-1:HIST_WIDTH]};
    end
  end

  assign wb_en = error_valid && error_code[1:0] == 2'd3;
  assign wb_addr = error_code[CODE_WIDTH-1:2];
  assign wb_data = {error_value, error_word};

  // FIT SUMS
  // The sum of (b - 128) * e is formed without a product: with A(b) the error sum up to code b, it equals
  // 128 * A(255) minus the sum of A(b) over all 256 codes.
  logic signed [SUM_ERROR_WIDTH-1:0]      error_sum;
  logic signed [SUM_CODE_ERROR_WIDTH-1:0] prefix_total;
  logic signed [SUM_CODE_ERROR_WIDTH-1:0] weighted_error_sum;
  logic                                   prefix_valid;
  logic                                   prefix_last;

  always_ff @(posedge clk) begin
    if (pass_start) begin
      error_sum <= '0;
    end else if (error_valid && error_in_window && !error_empty) begin
      error_sum <= error_sum + SUM_ERROR_WIDTH'(error_value);
    end
  end

  always_ff @(posedge clk) begin
    if (rst || cal_flush) begin
      prefix_valid <= 1'b0;
      store_valid <= 1'b0;
    end else begin
      prefix_valid <= error_valid;
      store_valid <= prefix_valid && prefix_last;
    end
  end

  always_ff @(posedge clk) begin
    prefix_last <= error_code == CODE_WIDTH'(BINS - 1);
  end

  always_ff @(posedge clk) begin
    if (pass_start) begin
      prefix_total <= '0;
    end else if (prefix_valid) begin
      prefix_total <= prefix_total + SUM_CODE_ERROR_WIDTH'(error_sum);
    end
  end

  assign weighted_error_sum = SUM_CODE_ERROR_WIDTH'(error_sum) <<< $clog2(CODE_CENTER);

  always_ff @(posedge clk) begin
    if (store_valid) begin
      sum_e[pass_slice[0]] <= error_sum;
      sum_xe[pass_slice[0]] <= weighted_error_sum - prefix_total;
    end
  end

endmodule
