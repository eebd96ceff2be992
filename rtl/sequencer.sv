// Run sequencer: clear, accumulate and calibrate phases.
module sequencer
  import cal_pkg::*;
#(
  parameter int INTERP_LANES = 4,
  localparam int GROUP = SLICES / INTERP_LANES,
  localparam int PASS_BITS = GROUP > 1 ? $clog2(GROUP) : 1
) (
  input  logic                       clk,
  input  logic                       rst,

  // COMMANDS
  input  logic                       run_start,
  input  logic                       run_abort,
  input  logic [SLICES-1:0]          slice_mask,
  input  logic [31:0]                sample_count,
  output logic [1:0]                 state,
  output logic [15:0]                run_count,

  // CLEAR AND ACCUMULATE
  output logic                       clr_en,
  output logic [WORD_ADDR_WIDTH-1:0] clr_addr,
  output logic                       sat_clear,
  input  logic                       tap_valid,        // tap register, edge 1
  output logic                       counting,
  output logic                       lanes_draining,   // every histogram lane clocked

  // CALIBRATE
  output logic [3:0]                 unmasked_count,
  output logic                       ens_start,
  input  logic                       ens_done,
  output logic [PASS_BITS-1:0]       pass_index,
  output logic                       pass_start,
  output logic                       pass_rd_en,
  output logic [WORD_ADDR_WIDTH-1:0] pass_word,
  input  logic                       lanes_busy,
  output logic                       pass_commit,
  input  logic                       pass_consumed,
  input  logic                       table_done,
  output logic                       cal_active,       // calibration units clocked
  output logic                       run_done,
  output logic                       cal_flush
);

  typedef enum logic [2:0] {
    PHASE_DRAIN,
    PHASE_ENSEMBLE,
    PHASE_PASS_WAIT,
    PHASE_PASS_READ,
    PHASE_PASS_DRAIN,
    PHASE_TABLES
  } phase_t;

  // Cycles for the histogram pipelines to finish their writes
  localparam logic [3:0] DRAIN_CYCLES = 4'd8;
  // Clear words plus a gap, so the first accumulate read follows the last clear write
  localparam logic [6:0] CLEAR_END = 7'(WORDS + 2);
  // Cycles after the last pass read before the lanes' busy flags are trusted
  localparam logic [2:0] SETTLE_CYCLES = 3'd6;

  phase_t                       phase;
  logic [3:0]                   drain_left;
  logic [6:0]                   clear_step;
  logic [31:0]                  samples_left;
  logic                         last_sample;
  logic [1:0]                   read_tick;
  logic [2:0]                   settle_left;
  logic [PASS_BITS:0]           passes_consumed;
  logic [3:0]                   tables_done;
  logic                         buffer_free;
  logic                         tables_complete;
  logic [3:0]                   unmasked_next;

  // UNMASKED SLICES
  always_comb begin
    unmasked_next = 4'd0;
    for (int s = 0; s < SLICES; s++) begin
      unmasked_next = unmasked_next + (slice_mask[s] ? 4'd0 : 4'd1);
    end
  end

  // DRAIN TIMER
  // Started when counting stops and on every abort, and the histogram lanes
  // stay clocked until it expires, so no write is left in a stopped pipeline.
  always_ff @(posedge clk) begin
    if (rst) begin
      drain_left <= 4'd0;
    end else if (run_abort || (counting && tap_valid && last_sample)) begin
      drain_left <= DRAIN_CYCLES;
    end else if (drain_left != 4'd0) begin
      drain_left <= drain_left - 4'd1;
    end
  end

  assign lanes_draining = (drain_left != 4'd0);

  // SAMPLE COUNT
  assign last_sample = (samples_left == 32'd1);

  always_ff @(posedge clk) begin
    if (state == STATE_CLEAR) begin
      samples_left <= sample_count;
    end else if (counting && tap_valid) begin
      samples_left <= samples_left - 32'd1;
    end
  end

  // TABLE AND BUFFER BOOKKEEPING
  // A pass reuses the sums buffer of the pass two before it, so it starts
  // only after the solver has taken that pass.
  assign buffer_free = (pass_index < PASS_BITS'(2)) || (passes_consumed >= (PASS_BITS+1)'(pass_index - PASS_BITS'(1)));
  assign tables_complete = (tables_done == unmasked_count);

  always_ff @(posedge clk) begin
    if (rst || run_start) begin
      passes_consumed <= '0;
      tables_done <= 4'd0;
    end else begin
      if (pass_consumed) begin
        passes_consumed <= passes_consumed + (PASS_BITS+1)'(1);
      end
      if (table_done) begin
        tables_done <= tables_done + 4'd1;
      end
    end
  end

  // STATE
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= STATE_IDLE;
      phase <= PHASE_DRAIN;
      counting <= 1'b0;
      clr_en <= 1'b0;
      sat_clear <= 1'b0;
      ens_start <= 1'b0;
      pass_start <= 1'b0;
      pass_rd_en <= 1'b0;
      pass_commit <= 1'b0;
      run_done <= 1'b0;
      cal_flush <= 1'b0;
      run_count <= 16'd0;
      pass_index <= '0;
    end else begin
      clr_en <= 1'b0;
      sat_clear <= 1'b0;
      ens_start <= 1'b0;
      pass_start <= 1'b0;
      pass_rd_en <= 1'b0;
      pass_commit <= 1'b0;
      run_done <= 1'b0;
      cal_flush <= 1'b0;

      if (run_abort) begin
        state <= STATE_IDLE;
        counting <= 1'b0;
        cal_flush <= 1'b1;
      end else begin
        case (state)
          STATE_IDLE: begin
            pass_index <= '0;
            if (run_start) begin
              state <= STATE_CLEAR;
              sat_clear <= 1'b1;
            end
          end

          STATE_CLEAR: begin
            if (drain_left == 4'd0) begin
              clr_en <= (clear_step < 7'(WORDS));
              if (clear_step == CLEAR_END) begin
                if (sample_count == 32'd0) begin
                  state <= STATE_CALIBRATE;
                  phase <= PHASE_DRAIN;
                end else begin
                  state <= STATE_ACCUMULATE;
                  counting <= 1'b1;
                end
              end
            end
          end

          STATE_ACCUMULATE: begin
            if (tap_valid && last_sample) begin
              state <= STATE_CALIBRATE;
              phase <= PHASE_DRAIN;
              counting <= 1'b0;
            end
          end

          default: begin
            case (phase)
              PHASE_DRAIN: begin
                if (drain_left == 4'd0) begin
                  ens_start <= 1'b1;
                  phase <= PHASE_ENSEMBLE;
                end
              end

              PHASE_ENSEMBLE: begin
                if (ens_done) begin
                  phase <= PHASE_PASS_WAIT;
                end
              end

              PHASE_PASS_WAIT: begin
                if (buffer_free) begin
                  pass_start <= 1'b1;
                  phase <= PHASE_PASS_READ;
                end
              end

              PHASE_PASS_READ: begin
                pass_rd_en <= (read_tick == 2'd0);
                if (read_tick == 2'd0 && pass_word == 6'(WORDS - 1)) begin
                  phase <= PHASE_PASS_DRAIN;
                end
              end

              PHASE_PASS_DRAIN: begin
                if (settle_left == 3'd0 && !lanes_busy) begin
                  pass_commit <= 1'b1;
                  if (pass_index == PASS_BITS'(GROUP - 1)) begin
                    phase <= PHASE_TABLES;
                  end else begin
                    phase <= PHASE_PASS_WAIT;
                    pass_index <= pass_index + PASS_BITS'(1);
                  end
                end
              end

              default: begin
                if (tables_complete) begin
                  state <= STATE_IDLE;
                  run_done <= 1'b1;
                  run_count <= run_count + 16'd1;
                end
              end
            endcase
          end
        endcase
      end
    end
  end

  // CLEAR ADDRESS
  always_ff @(posedge clk) begin
    if (state != STATE_CLEAR) begin
      clear_step <= 7'd0;
    end else if (drain_left == 4'd0) begin
      clear_step <= clear_step + 7'd1;
    end
    clr_addr <= clear_step[WORD_ADDR_WIDTH-1:0];
  end

  // PASS READS
  // One word of the slice and of the ensemble every four cycles.
  always_ff @(posedge clk) begin
    if (phase != PHASE_PASS_READ) begin
      read_tick <= 2'd0;
    end else begin
      read_tick <= read_tick + 2'd1;
    end

    if (phase != PHASE_PASS_READ) begin
      pass_word <= '0;
    end else if (pass_rd_en) begin
      pass_word <= pass_word + 6'd1;
    end

    if (phase != PHASE_PASS_DRAIN) begin
      settle_left <= SETTLE_CYCLES;
    end else if (settle_left != 3'd0) begin
      settle_left <= settle_left - 3'd1;
    end
  end

  // RUN CONSTANTS
  always_ff @(posedge clk) begin
    if (run_start) begin
      unmasked_count <= unmasked_next;
    end
  end

  assign cal_active = (state == STATE_CALIBRATE) | cal_flush;

endmodule
