// Constants shared by the calibrator's units.
package cal_pkg;

  // SIZES
  localparam int SLICES = 12;
  localparam int BINS = 256;
  localparam int WORDS = 64;            // histogram words per slice
  localparam int BINS_PER_WORD = 4;
  localparam int CODE_WIDTH = 8;
  localparam int WORD_ADDR_WIDTH = 6;
  localparam int SLICE_INDEX_WIDTH = 4;

  // DATA WIDTHS
  localparam int HIST_WIDTH = 16;
  localparam int HIST_WORD_WIDTH = 64;
  localparam int ENS_WIDTH = 20;
  localparam int ENS_CUM_WIDTH = 28;
  localparam int ENS_FIELD_WIDTH = 64;  // one bin of the ensemble word
  localparam int ENS_WORD_WIDTH = 256;
  localparam int SLICE_CUM_WIDTH = 24;
  localparam int ERROR_WIDTH = 16;
  localparam int RESIDUAL_WIDTH = 15;
  localparam int GAIN_WIDTH = 24;
  localparam int OFFSET_WIDTH = 16;
  localparam int FLAGS_WIDTH = 8;
  localparam int SUM_ERROR_WIDTH = 24;
  localparam int SUM_CODE_ERROR_WIDTH = 32;

  // Errors and residuals
  localparam logic [ERROR_WIDTH-1:0] ERROR_EMPTY = 16'h8000;
  localparam int ERROR_MAX = 32767;
  localparam int RESIDUAL_MAX = 16383;
  localparam int RESIDUAL_MIN = -16384;
  localparam int GAIN_MAX = 8388607;
  localparam int OFFSET_MAX = 32767;
  localparam int CODE_CENTER = 128;

  // PIPELINE TIMING
  localparam int READ_LATENCY = 3;       // rd_en to rd_data, every histogram and broadcast read
  localparam int CLEAR_CYCLES = 64;
  localparam int PASS_WORD_INTERVAL = 4; // cycles between pass reads

  // LINK WORDS
  localparam int LINK_WIDTH = 64;

  // Inbound opcodes, [63:60]
  localparam logic [3:0] OP_WRITE = 4'h1;
  localparam logic [3:0] OP_READ = 4'h2;
  localparam logic [3:0] OP_RUN = 4'h3;
  localparam logic [3:0] OP_ABORT = 4'h4;
  localparam logic [3:0] OP_STATUS = 4'h5;

  // Outbound word types, [63:60]
  localparam logic [3:0] TYPE_HEADER = 4'h1;
  localparam logic [3:0] TYPE_RESIDUAL = 4'h2;
  localparam logic [3:0] TYPE_STATUS = 4'h3;
  localparam logic [3:0] TYPE_REPLY = 4'h4;

  // Status causes, [59:56] of a status word
  localparam logic [3:0] CAUSE_RESET = 4'h0;
  localparam logic [3:0] CAUSE_DONE = 4'h1;
  localparam logic [3:0] CAUSE_ABORTED = 4'h2;
  localparam logic [3:0] CAUSE_REQUESTED = 4'h3;

  // Sequencer states
  localparam logic [1:0] STATE_IDLE = 2'd0;
  localparam logic [1:0] STATE_CLEAR = 2'd1;
  localparam logic [1:0] STATE_ACCUMULATE = 2'd2;
  localparam logic [1:0] STATE_CALIBRATE = 2'd3;

  // Header flag bits
  localparam int FLAG_SATURATED = 0;
  localparam int FLAG_DEGENERATE = 1;
  localparam int FLAG_GAIN_CLAMP = 2;
  localparam int FLAG_OFFSET_CLAMP = 3;

  // REGISTERS
  localparam logic [7:0] ADDR_SLICE_MASK = 8'h00;
  localparam logic [7:0] ADDR_SAMPLE_COUNT = 8'h01;
  localparam logic [7:0] ADDR_FIT_WINDOW = 8'h02;
  localparam logic [7:0] ADDR_STATUS = 8'h03;
  localparam logic [7:0] ADDR_RUN_COUNT = 8'h04;

  localparam logic [31:0] SAMPLE_COUNT_RESET = 32'h0000_1000;
  localparam logic [31:0] FIT_WINDOW_RESET = 32'h0000_FF00;

  // Reply and status slot between decoder and formatter
  localparam int REQUEST_DATA_WIDTH = 32;

endpackage
