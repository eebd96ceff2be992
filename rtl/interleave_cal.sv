// Histogram-based offset, gain and linearity calibrator for a 12-slice converter.
module interleave_cal
  import cal_pkg::*;
#(
  parameter int INTERP_LANES = 3
) (
  // CLOCKS, RESETS AND TEST
  input  logic        clk_smp,
  input  logic        clk_fab,
  input  logic        scan_clk,
  input  logic        rst_smp_n,
  input  logic        rst_fab_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        test_domain,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,

  // SAMPLE TAP
  input  logic [95:0] tap_data,
  input  logic        tap_valid,

  // INBOUND LINK
  input  logic [63:0] in_data,
  input  logic        in_valid,
  output logic        in_ready,

  // OUTBOUND LINK
  output logic [63:0] out_data,
  output logic        out_valid,
  input  logic        out_ready
);

  localparam int GROUP = SLICES / INTERP_LANES;
  localparam int PASS_BITS = GROUP > 1 ? $clog2(GROUP) : 1;
  localparam int IN_DEPTH = 8;
  localparam int OUT_DEPTH = 16;
  localparam int IN_FREE_WIDTH = $clog2(IN_DEPTH) + 1;
  localparam int OUT_FREE_WIDTH = $clog2(OUT_DEPTH) + 1;

  // Scan chains are stitched after placement.
  assign scan_out = 16'd0;

  // CLOCK CONTROLLERS
  logic clk_smp_root;
  logic clk_fab_root;

  clock_controller u_clkctl_smp (
    .clk_func   (clk_smp),
    .scan_clk   (scan_clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .domain_sel (~test_domain),
    .clk_out    (clk_smp_root)
  );

  clock_controller u_clkctl_fab (
    .clk_func   (clk_fab),
    .scan_clk   (scan_clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .domain_sel (test_domain),
    .clk_out    (clk_fab_root)
  );

  // RESETS
  // Both domains take both pins. The fabric links close one edge before the
  // fabric logic enters reset, and well before the sample logic does.
  logic rst_smp;
  logic rst_fab;
  logic smp_released;
  logic port_open;

  reset_sync #(
    .CHAIN_STAGES (5),
    .RESET_TAP    (5)
  ) u_rst_smp (
    .clk       (clk_smp_root),
    .test_mode (test_mode),
    .rst_smp_n (rst_smp_n),
    .rst_fab_n (rst_fab_n),
    .rst       (rst_smp),
    .released  (smp_released)
  );

  reset_sync #(
    .CHAIN_STAGES (8),
    .RESET_TAP    (1)
  ) u_rst_fab (
    .clk       (clk_fab_root),
    .test_mode (test_mode),
    .rst_smp_n (rst_smp_n),
    .rst_fab_n (rst_fab_n),
    .rst       (rst_fab),
    .released  (port_open)
  );

  // INBOUND LINK
  logic                     in_wr_en;
  logic [43:0]              in_wr_data;
  logic [IN_FREE_WIDTH-1:0] in_wr_free;
  logic [43:0]              in_rd_data;
  logic                     in_rd_empty;
  logic                     command_valid;
  logic                     command_pop;

  link_inbound #(
    .FREE_WIDTH (IN_FREE_WIDTH)
  ) u_link_in (
    .clk          (clk_fab_root),
    .port_open    (port_open),
    .in_data      (in_data),
    .in_valid     (in_valid),
    .in_ready     (in_ready),
    .fifo_wr_en   (in_wr_en),
    .fifo_wr_data (in_wr_data),
    .fifo_wr_free (in_wr_free)
  );

  async_fifo #(
    .WIDTH (44),
    .DEPTH (IN_DEPTH)
  ) u_fifo_in (
    .wr_clk   (clk_fab_root),
    .wr_rst   (rst_fab),
    .wr_en    (in_wr_en),
    .wr_data  (in_wr_data),
    .wr_free  (in_wr_free),
    .rd_clk   (clk_smp_root),
    .rd_rst   (rst_smp),
    .rd_en    (command_pop),
    .rd_data  (in_rd_data),
    .rd_empty (in_rd_empty)
  );

  // The sample side stops taking commands as soon as its pin synchronizers
  // see a reset, before the fabric side clears its write pointer.
  assign command_valid = ~in_rd_empty & smp_released;

  // DECODER AND SEQUENCER
  logic [1:0]                 state;
  logic [15:0]                run_count;
  logic                       run_start;
  logic                       run_abort;
  logic [SLICES-1:0]          sat_flags;
  logic [SLICES-1:0]          slice_mask;
  logic [31:0]                sample_count;
  logic [7:0]                 window_lo;
  logic [7:0]                 window_hi;
  logic [7:0]                 drop_count;
  logic                       req_valid;
  logic                       req_ready;
  logic                       req_is_status;
  logic [7:0]                 req_addr;
  logic [31:0]                req_data;

  logic                       clr_en;
  logic [WORD_ADDR_WIDTH-1:0] clr_addr;
  logic                       sat_clear;
  logic                       counting;
  logic                       lanes_draining;
  logic [3:0]                 unmasked_count;
  logic                       ens_start;
  logic                       ens_done;
  logic [PASS_BITS-1:0]       pass_index;
  logic                       pass_start;
  logic                       pass_rd_en;
  logic [WORD_ADDR_WIDTH-1:0] pass_word;
  logic                       lanes_busy;
  logic                       pass_commit;
  logic                       pass_consumed;
  logic                       table_done;
  logic                       cal_active;
  logic                       run_done;
  logic                       cal_flush;

  logic [SLICES-1:0][CODE_WIDTH-1:0] tap_code;
  logic                              tap_code_valid;

  packet_decoder u_dec (
    .clk           (clk_smp_root),
    .rst           (rst_smp),
    .fifo_valid    (command_valid),
    .fifo_data     (in_rd_data),
    .fifo_pop      (command_pop),
    .state         (state),
    .run_count     (run_count),
    .run_start     (run_start),
    .run_abort     (run_abort),
    .sat_flags     (sat_flags),
    .slice_mask    (slice_mask),
    .sample_count  (sample_count),
    .window_lo     (window_lo),
    .window_hi     (window_hi),
    .drop_count    (drop_count),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_is_status (req_is_status),
    .req_addr      (req_addr),
    .req_data      (req_data)
  );

  sequencer #(
    .INTERP_LANES (INTERP_LANES)
  ) u_seq (
    .clk            (clk_smp_root),
    .rst            (rst_smp),
    .run_start      (run_start),
    .run_abort      (run_abort),
    .slice_mask     (slice_mask),
    .sample_count   (sample_count),
    .state          (state),
    .run_count      (run_count),
    .clr_en         (clr_en),
    .clr_addr       (clr_addr),
    .sat_clear      (sat_clear),
    .tap_valid      (tap_code_valid),
    .counting       (counting),
    .lanes_draining (lanes_draining),
    .unmasked_count (unmasked_count),
    .ens_start      (ens_start),
    .ens_done       (ens_done),
    .pass_index     (pass_index),
    .pass_start     (pass_start),
    .pass_rd_en     (pass_rd_en),
    .pass_word      (pass_word),
    .lanes_busy     (lanes_busy),
    .pass_commit    (pass_commit),
    .pass_consumed  (pass_consumed),
    .table_done     (table_done),
    .cal_active     (cal_active),
    .run_done       (run_done),
    .cal_flush      (cal_flush)
  );

  // TAP
  tap_ingress u_tap (
    .clk        (clk_smp_root),
    .rst        (rst_smp),
    .tap_data   (tap_data),
    .tap_valid  (tap_valid),
    .code       (tap_code),
    .code_valid (tap_code_valid)
  );

  // HISTOGRAM MACRO USERS
  logic                                    ens_rd_en;
  logic [WORD_ADDR_WIDTH-1:0]              ens_rd_addr;
  logic                                    fmt_rd_en;
  logic [SLICE_INDEX_WIDTH-1:0]            fmt_rd_slice;
  logic [WORD_ADDR_WIDTH-1:0]              fmt_rd_addr;
  logic [INTERP_LANES-1:0]                 wb_en;
  logic [INTERP_LANES-1:0][5:0]            wb_addr;
  logic [INTERP_LANES-1:0][63:0]           wb_data;
  logic [SLICES-1:0][HIST_WORD_WIDTH-1:0]  lane_rd_data;

  // HISTOGRAM LANES
  for (genvar s = 0; s < SLICES; s++) begin : g_hist
    localparam int LANE = s / GROUP;
    localparam int PASS = s % GROUP;

    logic                       clk_lane;
    logic                       clock_on;
    logic                       ens_select;
    logic                       pass_select;
    logic                       fmt_select;
    logic                       rd_en;
    logic [WORD_ADDR_WIDTH-1:0] rd_addr;
    logic                       wr_en;

    // A lane runs in clear and while its slice takes part in a run, and
    // until every write of an aborted run has landed.
    assign clock_on = rst_smp | (state == STATE_CLEAR) | lanes_draining | ((state != STATE_IDLE) & ~slice_mask[s]);

    clock_gate u_cg (
      .clk         (clk_smp_root),
      .enable      (clock_on),
      .test_enable (scan_en),
      .clk_gated   (clk_lane)
    );

    // Read users are exclusive by construction: the ensemble pass, the
    // interpolation pass of this slice, and the formatter after the slice's fit.
    assign ens_select = ens_rd_en;
    assign pass_select = pass_rd_en & (pass_index == PASS_BITS'(PASS));
    assign fmt_select = fmt_rd_en & (fmt_rd_slice == SLICE_INDEX_WIDTH'(s));
    assign rd_en = ens_select | pass_select | fmt_select;
    assign rd_addr = ({WORD_ADDR_WIDTH{ens_select}} & ens_rd_addr)
                   | ({WORD_ADDR_WIDTH{pass_select}} & pass_word)
                   | ({WORD_ADDR_WIDTH{fmt_select}} & fmt_rd_addr);

    // Error write-back of the lane that serves this slice
    assign wr_en = wb_en[LANE] & (pass_index == PASS_BITS'(PASS));

    hist_lane u_lane (
      .clk        (clk_lane),
      .rst        (rst_smp),
      .code       (tap_code[s]),
      .code_valid (tap_code_valid & counting),
      .clr_en     (clr_en),
      .clr_addr   (clr_addr),
      .rd_en      (rd_en),
      .rd_addr    (rd_addr),
      .rd_data    (lane_rd_data[s]),
      .wr_en      (wr_en),
      .wr_addr    (wb_addr[LANE]),
      .wr_data    (wb_data[LANE]),
      .sat_clear  (sat_clear),
      .sat        (sat_flags[s])
    );

    a_read_exclusive: assert property (@(posedge clk_smp_root) disable iff (rst_smp !== 1'b0)
      $onehot0({ens_select, pass_select, fmt_select}));
  end

  // ENSEMBLE BUILDER
  logic                      clk_ens;
  logic                      bin_strobe;
  logic [5:0]                bin_word;
  logic [3:0]                bin_nonempty;
  logic [ENS_WORD_WIDTH-1:0] bc_data;

  clock_gate u_cg_ens (
    .clk         (clk_smp_root),
    .enable      (rst_smp | cal_active),
    .test_enable (scan_en),
    .clk_gated   (clk_ens)
  );

  ensemble_builder u_ens (
    .clk          (clk_ens),
    .rst          (rst_smp),
    .ens_start    (ens_start),
    .cal_flush    (cal_flush),
    .slice_mask   (slice_mask),
    .ens_rd_en    (ens_rd_en),
    .ens_rd_addr  (ens_rd_addr),
    .rd_data      (lane_rd_data),
    .ens_done     (ens_done),
    .bin_strobe   (bin_strobe),
    .bin_word     (bin_word),
    .bin_nonempty (bin_nonempty),
    .bc_rd_en     (pass_rd_en),
    .bc_rd_addr   (pass_word),
    .bc_data      (bc_data)
  );

  // INTERPOLATION LANES
  logic [INTERP_LANES-1:0]                              lane_busy;
  logic [INTERP_LANES-1:0][1:0][SUM_ERROR_WIDTH-1:0]      lane_sum_e;
  logic [INTERP_LANES-1:0][1:0][SUM_CODE_ERROR_WIDTH-1:0] lane_sum_xe;

  for (genvar i = 0; i < INTERP_LANES; i++) begin : g_interp
    logic clk_lane;

    clock_gate u_cg (
      .clk         (clk_smp_root),
      .enable      (rst_smp | cal_active),
      .test_enable (scan_en),
      .clk_gated   (clk_lane)
    );

    interp_lane #(
      .INTERP_LANES (INTERP_LANES)
    ) u_lane (
      .clk            (clk_lane),
      .rst            (rst_smp),
      .cal_flush      (cal_flush),
      .unmasked_count (unmasked_count),
      .window_lo      (window_lo),
      .window_hi      (window_hi),
      .pass_start     (pass_start),
      .pass_index     (pass_index),
      .pass_rd_en     (pass_rd_en),
      .slice_rd_data  (lane_rd_data[i*GROUP +: GROUP]),
      .bc_data        (bc_data),
      .wb_en          (wb_en[i]),
      .wb_addr        (wb_addr[i]),
      .wb_data        (wb_data[i]),
      .busy           (lane_busy[i]),
      .sum_e          (lane_sum_e[i]),
      .sum_xe         (lane_sum_xe[i])
    );
  end

  assign lanes_busy = |lane_busy;

  // FIT SOLVER AND FORMATTER
  logic                      clk_fit;
  logic                      fit_clock_on;
  logic                      status_waiting;
  logic                      fit_valid;
  logic                      fit_ready;
  logic [3:0]                fit_slice;
  logic [15:0]               fit_offset;
  logic [23:0]               fit_gain;
  logic [7:0]                fit_flags;
  logic                      out_wr_en;
  logic [63:0]               out_wr_data;
  logic [OUT_FREE_WIDTH-1:0] out_wr_free;

  // The formatter also works outside a run, for the reset, done and abort
  // status words and for replies. The gate stays open until such a word has
  // been written, and for the cycle after any write, so the formatter's
  // write enable is never left high behind a closed gate.
  always_ff @(posedge clk_smp_root) begin
    if (rst_smp || run_done || cal_flush) begin
      status_waiting <= 1'b1;
    end else if (out_wr_en && out_wr_data[63:60] == TYPE_STATUS && out_wr_data[59:56] != CAUSE_REQUESTED) begin
      status_waiting <= 1'b0;
    end
  end

  assign fit_clock_on = rst_smp | cal_active | run_done | status_waiting | req_valid | out_wr_en;

  clock_gate u_cg_fit (
    .clk         (clk_smp_root),
    .enable      (fit_clock_on),
    .test_enable (scan_en),
    .clk_gated   (clk_fit)
  );

  // The solver and formatter clock stops while they have no work: outside
  // calibration, with no status word waiting, no reply and no write.
  a_fit_clock_idle: assert property (@(posedge clk_fit) disable iff (rst_smp !== 1'b0 || scan_en !== 1'b0)
    cal_active || run_done || status_waiting || req_valid || out_wr_en);

  fit_solver #(
    .INTERP_LANES (INTERP_LANES)
  ) u_fit (
    .clk           (clk_fit),
    .rst           (rst_smp),
    .cal_flush     (cal_flush),
    .window_lo     (window_lo),
    .window_hi     (window_hi),
    .slice_mask    (slice_mask),
    .bin_strobe    (bin_strobe),
    .bin_word      (bin_word),
    .bin_nonempty  (bin_nonempty),
    .pass_commit   (pass_commit),
    .pass_consumed (pass_consumed),
    .lane_sum_e    (lane_sum_e),
    .lane_sum_xe   (lane_sum_xe),
    .fit_valid     (fit_valid),
    .fit_ready     (fit_ready),
    .fit_slice     (fit_slice),
    .fit_offset    (fit_offset),
    .fit_gain      (fit_gain),
    .fit_flags     (fit_flags)
  );

  table_formatter #(
    .FREE_BITS (OUT_FREE_WIDTH)
  ) u_fmt (
    .clk           (clk_fit),
    .rst           (rst_smp),
    .cal_flush     (cal_flush),
    .run_done      (run_done),
    .status_state  (state),
    .sat_flags     (sat_flags),
    .drop_count    (drop_count),
    .run_count     (run_count),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_is_status (req_is_status),
    .req_addr      (req_addr),
    .req_data      (req_data),
    .fit_valid     (fit_valid),
    .fit_ready     (fit_ready),
    .fit_slice     (fit_slice),
    .fit_offset    (fit_offset),
    .fit_gain      (fit_gain),
    .fit_flags     (fit_flags),
    .fmt_rd_en     (fmt_rd_en),
    .fmt_rd_slice  (fmt_rd_slice),
    .fmt_rd_addr   (fmt_rd_addr),
    .rd_data       (lane_rd_data),
    .wr_en         (out_wr_en),
    .wr_data       (out_wr_data),
    .wr_free       (out_wr_free),
    .table_done    (table_done)
  );

  // OUTBOUND LINK
  logic [63:0] out_rd_data;
  logic        out_rd_empty;
  logic        out_rd_en;

  async_fifo #(
    .WIDTH (64),
    .DEPTH (OUT_DEPTH)
  ) u_fifo_out (
    .wr_clk   (clk_smp_root),
    .wr_rst   (rst_smp),
    .wr_en    (out_wr_en),
    .wr_data  (out_wr_data),
    .wr_free  (out_wr_free),
    .rd_clk   (clk_fab_root),
    .rd_rst   (rst_fab),
    .rd_en    (out_rd_en),
    .rd_data  (out_rd_data),
    .rd_empty (out_rd_empty)
  );

  link_outbound u_link_out (
    .clk           (clk_fab_root),
    .port_open     (port_open),
    .fifo_rd_data  (out_rd_data),
    .fifo_rd_empty (out_rd_empty),
    .fifo_rd_en    (out_rd_en),
    .out_data      (out_data),
    .out_valid     (out_valid),
    .out_ready     (out_ready)
  );

endmodule
