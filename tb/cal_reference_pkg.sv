`timescale 1ns/1ps

package cal_reference_pkg;

  // INBOUND OPCODES
  localparam logic [3:0] OPCODE_WRITE = 4'h1;
  localparam logic [3:0] OPCODE_READ = 4'h2;
  localparam logic [3:0] OPCODE_RUN = 4'h3;
  localparam logic [3:0] OPCODE_ABORT = 4'h4;
  localparam logic [3:0] OPCODE_STATUS = 4'h5;

  // REGISTER ADDRESSES
  localparam logic [7:0] ADDRESS_SLICE_MASK = 8'h00;
  localparam logic [7:0] ADDRESS_SAMPLE_COUNT = 8'h01;
  localparam logic [7:0] ADDRESS_FIT_WINDOW = 8'h02;
  localparam logic [7:0] ADDRESS_STATUS = 8'h03;
  localparam logic [7:0] ADDRESS_RUN_COUNT = 8'h04;

  // RESET VALUES
  localparam logic [31:0] RESET_SLICE_MASK = 32'h0000_0000;
  localparam logic [31:0] RESET_SAMPLE_COUNT = 32'h0000_1000;
  localparam logic [31:0] RESET_FIT_WINDOW = 32'h0000_FF00;

  // OUTBOUND WORD TYPES
  localparam logic [3:0] TYPE_HEADER = 4'h1;
  localparam logic [3:0] TYPE_RESIDUALS = 4'h2;
  localparam logic [3:0] TYPE_STATUS = 4'h3;
  localparam logic [3:0] TYPE_REPLY = 4'h4;

  // STATUS CAUSES
  localparam logic [3:0] CAUSE_RESET = 4'h0;
  localparam logic [3:0] CAUSE_DONE = 4'h1;
  localparam logic [3:0] CAUSE_ABORTED = 4'h2;
  localparam logic [3:0] CAUSE_REQUESTED = 4'h3;

  // OUT_READY PATTERNS
  localparam int READY_HIGH = 0;
  localparam int READY_TOGGLE = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_LOW = 3;

  // SEQUENCER STATES
  localparam logic [3:0] STATE_IDLE = 4'd0;
  localparam logic [3:0] STATE_CLEAR = 4'd1;
  localparam logic [3:0] STATE_ACCUMULATE = 4'd2;
  localparam logic [3:0] STATE_CALIBRATE = 4'd3;

  // HEADER FLAGS
  localparam int FLAG_SATURATED = 0;
  localparam int FLAG_DEGENERATE = 1;
  localparam int FLAG_GAIN_CLAMP = 2;
  localparam int FLAG_OFFSET_CLAMP = 3;

  localparam int SLICES = 12;
  localparam int CODES = 256;
  localparam int TABLE_WORDS = 65;
  localparam longint GAIN_LIMIT = 64'sd8388607;

  // saturated bin counts, as the block holds them
  typedef int unsigned histogram_t[SLICES][CODES];
  typedef logic [63:0] word_queue_t[$];

  // FAILURE COUNT
  int error_count = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 40) begin
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    end
  endfunction

  // RANDOM NUMBERS
  // xorshift64*, so a run repeats exactly from its seed in every simulator
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic void random_seed(longint unsigned seed);
    random_state = seed ^ 64'h9E37_79B9_7F4A_7C15;
    if (random_state == 0) begin
      random_state = 64'h1;
    end
  endfunction

  function automatic logic [31:0] random32();
    longint unsigned product;
    random_state = random_state ^ (random_state >> 12);
    random_state = random_state ^ (random_state << 25);
    random_state = random_state ^ (random_state >> 27);
    product = random_state * 64'h2545_F491_4F6C_DD1D;
    return product[63:32];
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % limit);
  endfunction

  // INBOUND WORDS
  function automatic logic [63:0] command_word(logic [3:0] opcode, logic [7:0] address, logic [31:0] data);
    logic [19:0] filler;
    filler = 20'(random32());
    return {opcode, address, filler, data};
  endfunction

  // OUTBOUND FIELDS
  function automatic logic [3:0] word_type(logic [63:0] word);
    return word[63:60];
  endfunction

  function automatic logic [3:0] status_cause(logic [63:0] word);
    return word[59:56];
  endfunction

  function automatic logic [3:0] status_state(logic [63:0] word);
    return word[55:52];
  endfunction

  function automatic logic [11:0] status_saturation(logic [63:0] word);
    return word[51:40];
  endfunction

  function automatic logic [7:0] status_drops(logic [63:0] word);
    return word[39:32];
  endfunction

  function automatic logic [15:0] status_runs(logic [63:0] word);
    return word[31:16];
  endfunction

  function automatic string cause_name(logic [3:0] cause);
    case (cause)
      CAUSE_RESET: return "RESET";
      CAUSE_DONE: return "DONE";
      CAUSE_ABORTED: return "ABORTED";
      CAUSE_REQUESTED: return "REQUESTED";
      default: return $sformatf("cause %0d", cause);
    endcase
  endfunction

  // TABLE ORDER
  function automatic int table_slice(int position, int lanes);
    int slices_per_lane;
    slices_per_lane = SLICES / lanes;
    return (position % lanes) * slices_per_lane + position / lanes;
  endfunction

  // SATURATION FLAGS
  function automatic logic [11:0] saturation_flags(histogram_t histogram, logic [11:0] mask);
    logic [11:0] flags;
    flags = '0;
    for (int s = 0; s < SLICES; s++) begin
      for (int b = 0; b < CODES; b++) begin
        if (!mask[s] && histogram[s][b] >= 65535) begin
          flags[s] = 1'b1;
        end
      end
    end
    return flags;
  endfunction

  // EXPECTED TABLES
  // Integer model of the ensemble, error, fit and residual steps. Every
  // intermediate value fits a signed 64-bit integer with a wide margin.
  function automatic word_queue_t expected_tables(histogram_t histogram, logic [11:0] mask, logic [31:0] window,
                                                  int lanes);
    word_queue_t words;
    longint ensemble[CODES];
    longint cumulative[CODES];
    longint running;
    longint unmasked;
    longint count;
    longint sum_x;
    longint sum_xx;
    longint denominator;
    int low;
    int high;
    int slices;
    int table_length;
    int bins_per_word;

    // run-time bounds keep these loops rolled in the simulator's C++
    slices = SLICES;
    table_length = CODES / 4;
    bins_per_word = 4;

    unmasked = 0;
    for (int s = 0; s < slices; s++) begin
      if (!mask[s]) begin
        unmasked++;
      end
    end

    // ensemble and cumulative
    running = 0;
    for (int b = 0; b < CODES; b++) begin
      ensemble[b] = 0;
      for (int s = 0; s < slices; s++) begin
        if (!mask[s]) begin
          ensemble[b] += longint'(histogram[s][b]);
        end
      end
      running += ensemble[b];
      cumulative[b] = running;
    end

    // window sums shared by every slice
    low = int'(window[7:0]);
    high = int'(window[15:8]);
    count = 0;
    sum_x = 0;
    sum_xx = 0;
    for (int b = low; b <= high; b++) begin
      if (ensemble[b] != 0) begin
        count++;
        sum_x += longint'(b) - 128;
        sum_xx += (longint'(b) - 128) * (longint'(b) - 128);
      end
    end
    denominator = count * sum_xx - sum_x * sum_x;

    for (int position = 0; position < slices; position++) begin
      int slice;
      longint errors[CODES];
      longint slice_cumulative;
      longint sum_e;
      longint sum_xe;
      longint gain;
      longint offset;
      logic [7:0] flags;
      logic [63:0] word;

      slice = table_slice(position, lanes);
      if (mask[slice]) begin
        continue;
      end
      flags = '0;

      // errors
      slice_cumulative = 0;
      for (int b = 0; b < CODES; b++) begin
        longint hits;
        hits = longint'(histogram[slice][b]);
        if (hits == 65535) begin
          flags[FLAG_SATURATED] = 1'b1;
        end
        slice_cumulative += hits;
        if (ensemble[b] == 0) begin
          errors[b] = -32768;
        end else begin
          longint numerator;
          longint quotient;
          numerator = (unmasked * slice_cumulative - cumulative[b]) * 64;
          quotient = numerator / ensemble[b];
          if (quotient > 32767) begin
            quotient = 32767;
          end
          if (quotient < -32767) begin
            quotient = -32767;
          end
          errors[b] = quotient;
        end
      end

      // slice sums
      sum_e = 0;
      sum_xe = 0;
      for (int b = low; b <= high; b++) begin
        if (ensemble[b] != 0) begin
          sum_e += errors[b];
          sum_xe += (longint'(b) - 128) * errors[b];
        end
      end

      // fit
      if (denominator <= 0) begin
        gain = 0;
        offset = 0;
        flags[FLAG_DEGENERATE] = 1'b1;
      end else begin
        gain = ((count * sum_xe - sum_x * sum_e) * 1024) / denominator;
        offset = (sum_xx * sum_e - sum_x * sum_xe) / denominator;
        if (gain > GAIN_LIMIT || gain < -GAIN_LIMIT) begin
          gain = gain > 0 ? GAIN_LIMIT : -GAIN_LIMIT;
          flags[FLAG_GAIN_CLAMP] = 1'b1;
        end
        if (offset > 32767 || offset < -32767) begin
          offset = offset > 0 ? 64'sd32767 : -64'sd32767;
          flags[FLAG_OFFSET_CLAMP] = 1'b1;
        end
      end

      // header
      word = '0;
      word[63:60] = TYPE_HEADER;
      word[59:56] = 4'(slice);
      word[55:48] = flags;
      word[47:24] = 24'(gain);
      word[23:8] = 16'(offset);
      words.push_back(word);

      // residual words
      for (int k = 0; k < table_length; k++) begin
        word = '0;
        word[63:60] = TYPE_RESIDUALS;
        for (int j = 0; j < bins_per_word; j++) begin
          int b;
          longint residual;
          longint line;
          b = 4 * k + j;
          if (errors[b] == -32768) begin
            residual = 0;
          end else begin
            line = offset * 1024 + gain * (longint'(b) - 128);
            residual = errors[b] - (line >>> 10);
            if (residual > 16383) begin
              residual = 16383;
            end
            if (residual < -16384) begin
              residual = -16384;
            end
          end
          word[15 * j +: 15] = 15'(residual);
        end
        words.push_back(word);
      end
    end
    return words;
  endfunction

endpackage
