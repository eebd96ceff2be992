`timescale 1ns/1ps

package cal_bench_pkg;
  import cal_reference_pkg::*;

  localparam int LANES = 3;
  localparam int CAL_CYCLES_LIMIT = 1700;
  localparam longint MINIMUM_RESET_PS = 16000;

  // CYCLE BUDGET
  // With every slice unmasked and out_ready high, the first residual word
  // of the last pass is written at a fixed clk_smp edge after the last
  // sample. The last table word is taken 3 to 4 ns after that write (the
  // crossing) plus 193 ns for the words behind it.
  localparam int FIRST_PASS_START = 85;
  localparam int PASS_CYCLES = 283;
  localparam int PASS_TO_COMMIT = 282;
  localparam int COMMIT_TO_HEADER = 39;
  localparam int HEADER_TO_RESIDUAL = 6;
  localparam int LAST_RESIDUAL_EDGE = FIRST_PASS_START + (SLICES / LANES - 1) * PASS_CYCLES + PASS_TO_COMMIT
                                      + COMMIT_TO_HEADER + HEADER_TO_RESIDUAL;
  localparam real LINK_EARLIEST_NS = 196.0;
  localparam real LINK_LATEST_NS = 197.0;

  // The test procedures are class methods so that the simulator builds each
  // once; tasks of the top module would be expanded at every call site.
  class calibration_test;
    virtual cal_bench_if bench;

    // MODEL STATE
    histogram_t histogram;
    logic [96:0] stimulus[$];
    logic [97:0] held_beats[$];
    int expected_drops = 0;
    int expected_runs = 0;
    logic [11:0] expected_saturation = '0;
    string case_name = "realistic";

    function new(virtual cal_bench_if bench_handle);
      bench = bench_handle;
    endfunction

    // WAITING
    task fab_cycles(int count);
      repeat (count) @(posedge bench.clk_fab);
    endtask

    task smp_cycles(int count);
      repeat (count) @(posedge bench.clk_smp);
    endtask

    task wait_commands_sent(int limit);
      int waited;
      waited = 0;
      while (bench.command_queue.size() > 0 || bench.in_valid) begin
        @(posedge bench.clk_fab);
        waited++;
        if (waited > limit) begin
          fail($sformatf("%0d inbound commands not taken after %0d cycles", bench.command_queue.size() + bench.in_valid,
                         limit));
          return;
        end
      end
    endtask

    // COMMANDS
    task send(logic [3:0] opcode, logic [7:0] address, logic [31:0] data);
      bench.command_queue.push_back(command_word(opcode, address, data));
    endtask

    task drop_counted(int count);
      expected_drops = expected_drops + count > 255 ? 255 : expected_drops + count;
    endtask

    task wait_reply(logic [7:0] address, output logic [31:0] data, input int limit = 3000);
      int waited;
      logic [63:0] word;
      waited = 0;
      data = 'x;
      while (bench.reply_words.size() == 0) begin
        @(posedge bench.clk_fab);
        waited++;
        if (waited > limit) begin
          fail($sformatf("no reply for address %02h after %0d clk_fab cycles", address, limit));
          return;
        end
      end
      word = bench.reply_words.pop_front();
      if (word[59:52] != address) begin
        fail($sformatf("reply %016h names address %02h, expected %02h", word, word[59:52], address));
      end
      data = word[31:0];
    endtask

    task read_register(logic [7:0] address, output logic [31:0] data);
      send(OPCODE_READ, address, random32());
      wait_reply(address, data);
    endtask

    task expect_register(logic [7:0] address, logic [31:0] expected, logic [31:0] mask = '1);
      logic [31:0] data;
      read_register(address, data);
      if ((data & mask) !== (expected & mask)) begin
        fail($sformatf("register %02h reads %08h, expected %08h (mask %08h)", address, data, expected, mask));
      end
    endtask

    task expect_status_register(logic [3:0] state);
      logic [31:0] data;
      read_register(ADDRESS_STATUS, data);
      if (data[1:0] !== state[1:0] || data[15:4] !== expected_saturation || data[23:16] !== 8'(expected_drops)
          || data[3:2] !== 0 || data[31:24] !== 0) begin
        fail($sformatf("STATUS reads %08h, expected state %0d saturation %03h drops %0d", data, state,
                       expected_saturation, expected_drops));
      end
    endtask

    // Waits for the next system or requested status, skipping the REQUESTED
    // words that background traffic asks for when skip_requested is set.
    task wait_status(logic [3:0] cause, output logic [63:0] word, input int limit,
                     input bit skip_requested = 1'b0);
      int waited;
      waited = 0;
      forever begin
        while (bench.status_words.size() == 0) begin
          @(posedge bench.clk_fab);
          waited++;
          if (waited > limit) begin
            fail($sformatf("no %s status after %0d clk_fab cycles", cause_name(cause), limit));
            word = 'x;
            return;
          end
        end
        word = bench.status_words.pop_front();
        if (skip_requested && cause != CAUSE_REQUESTED && status_cause(word) == CAUSE_REQUESTED) begin
          check_requested(word);
          continue;
        end
        if (status_cause(word) != cause) begin
          fail($sformatf("status %016h has cause %s, expected %s", word, cause_name(status_cause(word)),
                         cause_name(cause)));
        end
        return;
      end
    endtask

    task wait_system_status(output logic [63:0] word, input int limit);
      int waited;
      waited = 0;
      forever begin
        while (bench.status_words.size() == 0) begin
          @(posedge bench.clk_fab);
          waited++;
          if (waited > limit) begin
            fail($sformatf("no status word after %0d clk_fab cycles", limit));
            word = 'x;
            return;
          end
        end
        word = bench.status_words.pop_front();
        if (status_cause(word) != CAUSE_REQUESTED) begin
          return;
        end
        check_requested(word);
      end
    endtask

    // Takes the REQUESTED status words that background traffic left behind.
    task drain_requested();
      fab_cycles(200);
      while (bench.status_words.size() > 0) begin
        logic [63:0] word;
        word = bench.status_words.pop_front();
        if (status_cause(word) != CAUSE_REQUESTED) begin
          fail($sformatf("status %016h where only REQUESTED words were left", word));
        end
        check_requested(word);
      end
    endtask

    function void check_requested(logic [63:0] word);
      if (status_drops(word) != 8'(expected_drops) || status_runs(word) != 16'(expected_runs)) begin
        fail($sformatf("REQUESTED status %016h, expected drops %0d runs %0d", word, expected_drops, expected_runs));
      end
      if ((status_state(word) == STATE_IDLE || status_state(word) == STATE_CALIBRATE)
          && status_saturation(word) !== expected_saturation) begin
        fail($sformatf("REQUESTED status %016h, expected saturation %03h", word, expected_saturation));
      end
    endfunction

    task expect_quiet(string where);
      if (bench.table_words.size() != 0 || bench.status_words.size() != 0 || bench.reply_words.size() != 0)
      begin
        fail($sformatf("%s: unexpected outbound words: %0d table, %0d status, %0d reply", where,
                       bench.table_words.size(), bench.status_words.size(), bench.reply_words.size()));
        foreach (bench.status_words[i]) begin
          $display("  status %016h", bench.status_words[i]);
        end
        foreach (bench.reply_words[i]) begin
          $display("  reply %016h", bench.reply_words[i]);
        end
      end
      bench.table_words.delete();
      bench.status_words.delete();
      bench.reply_words.delete();
    endtask

    // CONFIGURATION
    task configure(logic [11:0] mask, logic [31:0] count, logic [31:0] window);
      send(OPCODE_WRITE, ADDRESS_SLICE_MASK, {20'h0, mask});
      send(OPCODE_WRITE, ADDRESS_SAMPLE_COUNT, count);
      send(OPCODE_WRITE, ADDRESS_FIT_WINDOW, {16'h0, window[15:0]});
      expect_register(ADDRESS_SLICE_MASK, {20'h0, mask});
      expect_register(ADDRESS_SAMPLE_COUNT, count);
      expect_register(ADDRESS_FIT_WINDOW, {16'h0, window[15:0]});
    endtask

    // STIMULUS
    function logic [95:0] random_codes();
      return {random32(), random32(), random32()};
    endfunction

    function void add_beat(bit valid, logic [95:0] data);
      stimulus.push_back({valid, data});
    endfunction

    function void add_random(int cycles, int gap_percent, int low = 0, int high = 255);
      for (int t = 0; t < cycles; t++) begin
        logic [95:0] data;
        for (int s = 0; s < SLICES; s++) begin
          data[8 * s +: 8] = 8'(low + random_below(high - low + 1));
        end
        add_beat(random_below(100) >= gap_percent, data);
      end
    endfunction

    // Word repeats at distances 1 to 8: each slice returns to one histogram
    // word every d cycles with the bin changing, and fills the cycles between
    // with other words, so every distance meets the merge and forward logic.
    function void add_repeats(int gap_percent);
      for (int distance = 1; distance <= 8; distance++) begin
        for (int t = 0; t < 48; t++) begin
          logic [95:0] data;
          for (int s = 0; s < SLICES; s++) begin
            int word;
            int bin;
            if (t % distance == 0) begin
              word = (5 * s + distance) % 64;
              bin = (t / distance + s) % 4;
              if (s % 3 == 0) begin
                bin = s % 4;
              end
            end else begin
              word = (5 * s + distance + 7 * (t % distance)) % 64;
              bin = random_below(4);
            end
            data[8 * s +: 8] = 8'(4 * word + bin);
          end
          add_beat(random_below(100) >= gap_percent, data);
        end
      end

      // random distances, mostly repeats of a recent word
      for (int t = 0; t < 400; t++) begin
        logic [95:0] data;
        for (int s = 0; s < SLICES; s++) begin
          int distance;
          distance = 1 + random_below(8);
          if (stimulus.size() >= distance && random_below(4) != 0) begin
            data[8 * s +: 8] = {stimulus[stimulus.size() - distance][8 * s + 2 +: 6], 2'(random_below(4))};
          end else begin
            data[8 * s +: 8] = 8'(random32());
          end
        end
        add_beat(random_below(100) >= gap_percent, data);
      end
    endfunction

    function int count_valid();
      int total;
      total = 0;
      foreach (stimulus[i]) begin
        total += stimulus[i][96];
      end
      return total;
    endfunction

    // Counts the first `count` valid beats into the model and queues the whole
    // stimulus, marking the last counted beat for the cal_cycles figure.
    task drive_stimulus(logic [11:0] mask, logic [31:0] count, int held_from = -1);
      longint counted;
      counted = 0;
      held_beats.delete();
      foreach (stimulus[i]) begin
        bit last;
        last = 1'b0;
        if (stimulus[i][96] && counted < longint'(count)) begin
          counted++;
          last = counted == longint'(count);
          for (int s = 0; s < SLICES; s++) begin
            if (!mask[s] && histogram[s][stimulus[i][8 * s +: 8]] < 65535) begin
              histogram[s][stimulus[i][8 * s +: 8]]++;
            end
          end
        end
        if (held_from >= 0 && i >= held_from) begin
          held_beats.push_back({last, stimulus[i]});
        end else begin
          bench.tap_beats.push_back({last, stimulus[i]});
        end
      end
      if (counted != longint'(count)) begin
        fail($sformatf("stimulus holds %0d valid beats, fewer than the sample count %0d", counted, count));
      end
    endtask

    // Drives the held beats after the first `skip`, which the test has
    // already given the block another way.
    task release_held(int skip);
      for (int i = skip; i < held_beats.size(); i++) begin
        bench.tap_beats.push_back(held_beats[i]);
      end
      held_beats.delete();
    endtask

    task clear_model();
      for (int s = 0; s < SLICES; s++) begin
        for (int b = 0; b < CODES; b++) begin
          histogram[s][b] = 0;
        end
      end
    endtask

    // RUN CONTROL
    task wait_state(logic [3:0] state, int limit = 60);
      logic [31:0] data;
      for (int attempt = 0; attempt < limit; attempt++) begin
        read_register(ADDRESS_STATUS, data);
        if (data[1:0] == state[1:0]) begin
          return;
        end
      end
      fail($sformatf("state %0d not reached, STATUS reads %08h", state, data));
    endtask

    task start_run(logic [11:0] mask, logic [31:0] count);
      clear_model();
      expected_saturation = '0;
      send(OPCODE_RUN, 8'h00, random32());
      wait_commands_sent(200);
      if (count != 0) begin
        wait_state(STATE_ACCUMULATE);
      end
      drive_stimulus(mask, count);
    endtask

    task wait_last_sample(int events_before);
      wait (bench.last_sample_events > events_before);
    endtask

    task wait_tap_idle();
      while (bench.tap_beats.size() > 0) begin
        @(posedge bench.clk_smp);
      end
      smp_cycles(2);
    endtask

    // TABLE COMPARISON
    function string describe_word(int index, logic [63:0] expected[$]);
      int table_index;
      int header;
      table_index = index / TABLE_WORDS;
      header = table_index * TABLE_WORDS;
      return $sformatf("table %0d (slice %0d) word %0d", table_index, expected[header][59:56], index % TABLE_WORDS);
    endfunction

    task compare_tables(string name, logic [63:0] expected[$], bit prefix_only);
      int received;
      int mismatches;
      received = bench.table_words.size();
      if (received > expected.size() || (!prefix_only && received != expected.size())) begin
        fail($sformatf("%s: %0d table words received, %0d expected", name, received, expected.size()));
      end
      mismatches = 0;
      for (int i = 0; i < received && i < expected.size(); i++) begin
        if (bench.table_words[i] !== expected[i]) begin
          mismatches++;
          if (mismatches <= 4) begin
            fail($sformatf("%s: %s is %016h, expected %016h", name, describe_word(i, expected),
                           bench.table_words[i], expected[i]));
          end
        end
      end
      if (mismatches > 4) begin
        fail($sformatf("%s: %0d table words differ in all", name, mismatches));
      end
      bench.table_words.delete();
    endtask

    task check_done(logic [63:0] word);
      if (status_saturation(word) !== expected_saturation || status_drops(word) != 8'(expected_drops)) begin
        fail($sformatf("DONE status %016h, expected saturation %03h drops %0d", word, expected_saturation,
                       expected_drops));
      end
      // The state and run count fields of DONE may be taken before or after the return to idle
      if (!(status_state(word) == STATE_IDLE && status_runs(word) == 16'(expected_runs))
          && !(status_state(word) == STATE_CALIBRATE && status_runs(word) == 16'(expected_runs - 1))) begin
        fail($sformatf("DONE status %016h: state %0d run count %0d, after the run %0d", word, status_state(word),
                       status_runs(word), expected_runs));
      end
    endtask

    // The figure counts the clk_smp edges up to the clk_fab edge that takes
    // the last word, so the link time gives a range of one or two counts.
    task check_cycle_budget(longint cycles);
      real period_ns;
      longint earliest;
      longint latest;
      period_ns = 0.888889;
      void'($value$plusargs("period_ns=%f", period_ns));
      earliest = LAST_RESIDUAL_EDGE + longint'($floor(LINK_EARLIEST_NS / period_ns));
      latest = LAST_RESIDUAL_EDGE + longint'($floor(LINK_LATEST_NS / period_ns));
      if (cycles < earliest || cycles > latest) begin
        fail($sformatf("cal_cycles %0d outside the cycle budget of %0d to %0d", cycles, earliest, latest));
      end
    endtask

    // One complete run on the queued stimulus, checked word for word against
    // the model. Background traffic may ask for REQUESTED status meanwhile.
    task calibrate(string name, logic [11:0] mask, logic [31:0] count, logic [31:0] window,
                   bit measure = 1'b0, bit background = 1'b0, logic [63:0] from_file[$] = {});
      logic [63:0] expected[$];
      logic [63:0] word;
      longint cycles;

      configure(mask, count, window);
      expect_quiet({name, " before run"});
      start_run(mask, count);
      expected = expected_tables(histogram, mask, window, LANES);
      if (from_file.size() > 0) begin
        expected = from_file;
      end
      expected_saturation = saturation_flags(histogram, mask);
      wait_status(CAUSE_DONE, word, 40000 + 2 * stimulus.size(), background);
      expected_runs++;
      check_done(word);
      compare_tables(name, expected, 1'b0);
      if (bench.tables_cut != 0) begin
        fail($sformatf("%s: %0d tables cut", name, bench.tables_cut));
        bench.tables_cut = 0;
      end
      if (measure) begin
        cycles = bench.table_end_cycle - bench.last_sample_cycle;
        $display("FIGURE cal_cycles %0d", cycles);
        if (cycles > longint'(CAL_CYCLES_LIMIT)) begin
          fail($sformatf("cal_cycles %0d over the limit of %0d", cycles, CAL_CYCLES_LIMIT));
        end
        if (mask == 12'h000 && bench.ready_mode == READY_HIGH && !background) begin
          check_cycle_budget(cycles);
        end
      end
      wait_tap_idle();
      if (!background) begin
        expect_status_register(STATE_IDLE);
        expect_register(ADDRESS_RUN_COUNT, 32'(expected_runs & 16'hFFFF));
        expect_quiet({name, " after run"});
      end
      $display("%0.0f ns: %s done, %0d tables, saturation %03h", $realtime, name, expected.size() / TABLE_WORDS,
               expected_saturation);
    endtask

    // TEST CASE FILES
    // NAME.cfg.hex holds SLICE_MASK, SAMPLE_COUNT and FIT_WINDOW. Each line
    // of NAME.tap.hex is {kind[3:0], repeats - 1 [15:0], 11'b0, valid, codes},
    // kind F ending the list. NAME.exp3.hex lists the table words at three
    // lanes, ended by all ones.
    logic [31:0] case_config[0:2];
    logic [127:0] case_taps[0:8191];
    logic [63:0] case_expected[0:1023];

    task load_case(string name, output logic [11:0] mask, output logic [31:0] count, output logic [31:0] window,
                   output logic [63:0] expected[$]);
      string path;
      path = {"tests/cases/", name};
      foreach (case_config[i]) begin
        case_config[i] = 'x;
      end
      foreach (case_taps[i]) begin
        case_taps[i] = {4'hF, 124'h0};
      end
      foreach (case_expected[i]) begin
        case_expected[i] = '1;
      end
      $readmemh({path, ".cfg.hex"}, case_config);
      $readmemh({path, ".tap.hex"}, case_taps);
      $readmemh({path, ".exp3.hex"}, case_expected);
      if ($isunknown(case_config[2])) begin
        fail($sformatf("case %s: configuration missing or short", path));
      end
      mask = case_config[0][11:0];
      count = case_config[1];
      window = case_config[2];
      stimulus.delete();
      foreach (case_taps[i]) begin
        if (case_taps[i][127:124] != 4'h0) begin
          break;
        end
        repeat (int'(case_taps[i][123:108]) + 1) begin
          add_beat(case_taps[i][96], case_taps[i][95:0]);
        end
      end
      expected.delete();
      foreach (case_expected[i]) begin
        if (case_expected[i] == '1) begin
          break;
        end
        expected.push_back(case_expected[i]);
      end
      if (stimulus.size() == 0) begin
        fail($sformatf("case %s: no tap entries", path));
      end
    endtask

    // One case of the reference model. The bench model must agree with the
    // case file, and the block with both.
    task run_case(string name, bit measure = 1'b0);
      logic [11:0] mask;
      logic [31:0] count;
      logic [31:0] window;
      logic [63:0] from_file[$];
      logic [63:0] from_model[$];
      histogram_t counted;

      load_case(name, mask, count, window, from_file);
      from_model = model_tables(mask, count, window, counted);
      if (from_model.size() != from_file.size()) begin
        fail($sformatf("case %s: the file holds %0d table words, the bench model %0d", name, from_file.size(),
                       from_model.size()));
      end
      foreach (from_model[i]) begin
        if (i < from_file.size() && from_model[i] !== from_file[i]) begin
          fail($sformatf("case %s: file and bench model differ at %s: %016h against %016h", name,
                         describe_word(i, from_model), from_file[i], from_model[i]));
          break;
        end
      end
      calibrate(name, mask, count, window, measure, 1'b0, from_file);
    endtask

    // Tables of the queued stimulus as the block must count it.
    function word_queue_t model_tables(logic [11:0] mask, logic [31:0] count, logic [31:0] window,
                                       output histogram_t counted);
      longint taken;
      taken = 0;
      foreach (counted[s, b]) begin
        counted[s][b] = 0;
      end
      foreach (stimulus[i]) begin
        if (stimulus[i][96] && taken < longint'(count)) begin
          taken++;
          for (int s = 0; s < SLICES; s++) begin
            if (!mask[s] && counted[s][stimulus[i][8 * s +: 8]] < 65535) begin
              counted[s][stimulus[i][8 * s +: 8]]++;
            end
          end
        end
      end
      return expected_tables(counted, mask, window, LANES);
    endfunction

    // TESTS
    task test_workload();
      run_case(case_name, 1'b1);
    endtask

    task test_patterns();
      run_case("word_repeats");
      run_case("constant_code");
      run_case("constant_per_slice");
      run_case("random_codes");
      run_case("invalid_mixed");
      run_case("single_sample");
      run_case("no_samples");
      run_case("window_point");
      run_case("window_reversed");
      run_case("window_full");
      run_case("window_empty_codes");
      run_case("window_two_codes");
      run_case("window_clamp");
      run_case("clamp_boundary");

      // repeats, all valid then with gaps
      stimulus.delete();
      add_repeats(0);
      calibrate("repeats", 12'h000, count_valid(), 32'h0000_FF00);
      stimulus.delete();
      add_repeats(30);
      add_random(40, 0);
      calibrate("repeats with gaps", 12'h000, count_valid() - 20, 32'h0000_FF00);

      // one code in every slice
      stimulus.delete();
      for (int t = 0; t < 300; t++) begin
        add_beat(1'b1, {12{8'd77}});
      end
      calibrate("constant", 12'h000, 300, 32'h0000_FF00);

      // one code per slice, twelve codes in all
      stimulus.delete();
      for (int t = 0; t < 300; t++) begin
        logic [95:0] data;
        for (int s = 0; s < SLICES; s++) begin
          data[8 * s +: 8] = 8'(20 * s + 3 + (t % 2));
        end
        add_beat(1'b1, data);
      end
      calibrate("constant per slice", 12'h000, 300, 32'h0000_FF00);

      // random with valid gaps and beats past the sample count
      stimulus.delete();
      add_random(1200, 25);
      calibrate("random", 12'h000, 800, 32'h0000_FF00);

      // codes 40 to 200 only, so both ends of the code range are empty bins
      stimulus.delete();
      add_random(700, 10, 40, 200);
      calibrate("empty ends, full window", 12'h000, 600, 32'h0000_FF00);
      calibrate("window on empty codes", 12'h000, 600, 32'h0000_1E00);
      calibrate("window of one code", 12'h000, 600, 32'h0000_6464);
      calibrate("window of two codes", 12'h000, 600, 32'h0000_C8C7);
      calibrate("window lowest above highest", 12'h000, 600, 32'h0000_4080);
      calibrate("window at code 255", 12'h000, 600, 32'h0000_FFFF);
      stimulus.delete();
      add_random(700, 10, 0, 255);
      calibrate("window at code 0", 12'h000, 600, 32'h0000_0000);
      calibrate("window 0 to 1", 12'h000, 600, 32'h0000_0100);
      calibrate("window 254 to 255", 12'h000, 600, 32'h0000_FFFE);

      // no samples at all
      stimulus.delete();
      add_random(50, 0);
      calibrate("sample count zero", 12'h000, 0, 32'h0000_FF00);
    endtask

    task test_saturation();
      logic [63:0] word;
      int events;

      run_case("saturation");
      if (expected_saturation == 0) begin
        fail("saturation case sets no saturation flag in the model");
      end

      // Slice 0 saturates, slice 1 would but is masked, slice 2 reaches
      // exactly 65535 and slice 3 stops one short.
      stimulus.delete();
      for (int t = 0; t < 66000; t++) begin
        logic [95:0] data;
        for (int s = 0; s < SLICES; s++) begin
          data[8 * s +: 8] = 8'(random32());
        end
        data[7:0] = 8'd10;
        data[15:8] = 8'd200;
        data[23:16] = t < 65535 ? 8'd60 : 8'(61 + random_below(100));
        data[31:24] = t < 65534 ? 8'd131 : 8'(random_below(100));
        if (t % 97 == 5) begin
          data[47:40] = 8'd250;
        end
        add_beat(1'b1, data);
      end
      events = bench.last_sample_events;
      fork
        calibrate("saturation", 12'h002, 66000, 32'h0000_FF00, 1'b0, 1'b1);
        begin
          // REQUESTED status during calibrate carries the sticky flags
          wait_last_sample(events);
          smp_cycles(40);
          send(OPCODE_STATUS, 8'h00, 32'h0);
        end
      join
      if (expected_saturation !== 12'h005) begin
        fail($sformatf("saturation stimulus gives flags %03h in the model, expected 005", expected_saturation));
      end
      expect_status_register(STATE_IDLE);
      expect_register(ADDRESS_RUN_COUNT, 32'(expected_runs));
      expect_quiet("saturation after run");

      // In every slice each bin of one word stops one short of saturation,
      // so no flag may rise.
      stimulus.delete();
      for (int t = 0; t < 262300; t++) begin
        add_beat(1'b1, {SLICES{t < 262136 ? 8'(128 + t % 4) : 8'(random_below(100))}});
      end
      calibrate("every slice one short", 12'h000, 262300, 32'h0000_FF00);
      if (expected_saturation !== 12'h000) begin
        fail($sformatf("one short in every slice: flags %03h in the model, expected 000", expected_saturation));
      end

      // flags clear at the next run
      stimulus.delete();
      add_random(500, 0);
      calibrate("after saturation", 12'h000, 500, 32'h0000_FF00);
      send(OPCODE_STATUS, 8'h00, 32'h0);
      wait_status(CAUSE_REQUESTED, word, 500);
      if (status_saturation(word) !== 12'h000 || status_state(word) != STATE_IDLE) begin
        fail($sformatf("REQUESTED status %016h after a run without saturation", word));
      end
      check_requested(word);
    endtask

    task test_saturation_word();
      // Every slice takes the same codes, and codes 8 to 11 (every bin of
      // one word) pass 65535, so the errors are 0 and a saturated count off
      // by even one shows in the other codes' errors. Half the slices are
      // masked, so their flags and tables stay out, and then the other half.
      stimulus.delete();
      for (int t = 0; t < 268000; t++) begin
        add_beat(1'b1, {SLICES{t % 101 == 0 ? 8'(20 + random_below(236)) : 8'(8 + t % 4)}});
      end
      calibrate("one word saturates, odd slices masked", 12'hAAA, 268000, 32'h0000_FF00);
      if (expected_saturation !== 12'h555) begin
        fail($sformatf("odd slices masked: flags %03h in the model, expected 555", expected_saturation));
      end
      calibrate("one word saturates, even slices masked", 12'h555, 268000, 32'h0000_FF00);
      if (expected_saturation !== 12'hAAA) begin
        fail($sformatf("even slices masked: flags %03h in the model, expected aaa", expected_saturation));
      end
    endtask

    task test_masks();
      run_case("mask_one");
      run_case("mask_several");
      run_case("mask_all");
      run_case("mask_all_but_one");

      stimulus.delete();
      add_random(900, 15);
      calibrate("slice 0 masked", 12'h001, 700, 32'h0000_F010);
      calibrate("slice 11 masked", 12'h800, 700, 32'h0000_FF00);
      calibrate("slices 3 5 6 10 masked", 12'h468, 700, 32'h0000_FF00);
      calibrate("all but slice 7 masked", 12'hF7F, 700, 32'h0000_FF00);
      calibrate("all slices masked", 12'hFFF, 700, 32'h0000_FF00);
      calibrate("no slice masked", 12'h000, 700, 32'h0000_E020);
    endtask

    // Pass windows: the ensemble pass ends near 72 cycles after the last
    // sample and the three interpolation passes near 352, 632 and 912.
    task hold_ready_low_in_passes(int events_before);
      int starts[4] = '{20, 330, 700, 1000};
      int previous;
      wait_last_sample(events_before);
      previous = 0;
      foreach (starts[i]) begin
        smp_cycles(starts[i] - previous);
        bench.ready_mode = READY_LOW;
        fab_cycles(300 + 100 * i);
        bench.ready_mode = READY_HIGH;
        previous = starts[i] + (300 + 100 * i) * 9 / 8;
      end
    endtask

    task test_backpressure();
      int events;
      stimulus.delete();
      add_random(1000, 10);
      bench.ready_mode = READY_TOGGLE;
      calibrate("out_ready toggling", 12'h000, 800, 32'h0000_FF00);
      bench.ready_mode = READY_RANDOM;
      bench.inbound_gaps = 1'b1;
      calibrate("out_ready random", 12'h010, 800, 32'h0000_C040);
      bench.inbound_gaps = 1'b0;
      bench.ready_mode = READY_HIGH;
      events = bench.last_sample_events;
      fork
        calibrate("out_ready low in each pass", 12'h000, 800, 32'h0000_FF00);
        hold_ready_low_in_passes(events);
      join
      bench.ready_mode = READY_RANDOM;
      events = bench.last_sample_events;
      fork
        calibrate("reads during tables", 12'h000, 800, 32'h0000_FF00, 1'b0, 1'b1);
        reads_during_tables(25, events);
      join
      drain_requested();
      expect_status_register(STATE_IDLE);
      expect_quiet("reads during tables");
      bench.ready_mode = READY_HIGH;
    endtask

    // Reads and status requests while tables stream. The checker rejects any
    // that lands inside a table; each reply must leave within a table's time.
    task reads_during_tables(int count, int events_before);
      logic [31:0] data;
      wait_last_sample(events_before);
      smp_cycles(300);
      for (int i = 0; i < count; i++) begin
        longint sent_cycle;
        sent_cycle = bench.fab_cycle;
        if (i % 5 == 4) begin
          send(OPCODE_STATUS, 8'h00, 32'h0);
        end else begin
          send(OPCODE_READ, ADDRESS_SAMPLE_COUNT, 32'h0);
          wait_reply(ADDRESS_SAMPLE_COUNT, data, bench.ready_mode == READY_HIGH ? 160 : 600);
          if (data !== 32'd800) begin
            fail($sformatf("SAMPLE_COUNT reads %08h during tables", data));
          end
        end
        fab_cycles(23 + random_below(40));
      end
    endtask

    task test_commands();
      logic [31:0] data;
      logic [63:0] word;

      // reset values and unmapped addresses
      expect_register(ADDRESS_SLICE_MASK, RESET_SLICE_MASK);
      expect_register(ADDRESS_SAMPLE_COUNT, RESET_SAMPLE_COUNT);
      expect_register(ADDRESS_FIT_WINDOW, RESET_FIT_WINDOW);
      expect_status_register(STATE_IDLE);
      expect_register(ADDRESS_RUN_COUNT, 32'h0);
      expect_register(8'h05, 32'h0);
      expect_register(8'h7F, 32'h0);
      expect_register(8'hFF, 32'h0);

      // every writable bit, and unused bits ignored
      send(OPCODE_WRITE, ADDRESS_SLICE_MASK, 32'hFFFF_FFFF);
      expect_register(ADDRESS_SLICE_MASK, 32'h0000_0FFF);
      send(OPCODE_WRITE, ADDRESS_SLICE_MASK, 32'h5555_5A5A);
      expect_register(ADDRESS_SLICE_MASK, 32'h0000_0A5A);
      send(OPCODE_WRITE, ADDRESS_SAMPLE_COUNT, 32'hFFFF_FFFF);
      expect_register(ADDRESS_SAMPLE_COUNT, 32'hFFFF_FFFF);
      send(OPCODE_WRITE, ADDRESS_SAMPLE_COUNT, 32'h5A5A_A5A5);
      expect_register(ADDRESS_SAMPLE_COUNT, 32'h5A5A_A5A5);
      send(OPCODE_WRITE, ADDRESS_FIT_WINDOW, 32'hFFFF_FFFF);
      expect_register(ADDRESS_FIT_WINDOW, 32'h0000_FFFF);
      send(OPCODE_WRITE, ADDRESS_FIT_WINDOW, 32'hA5A5_1234);
      expect_register(ADDRESS_FIT_WINDOW, 32'h0000_1234);

      // read, write, read in one burst: each read sees the value at its decode
      send(OPCODE_READ, ADDRESS_FIT_WINDOW, 32'h0);
      send(OPCODE_WRITE, ADDRESS_FIT_WINDOW, 32'h0000_8001);
      send(OPCODE_READ, ADDRESS_FIT_WINDOW, 32'h0);
      wait_reply(ADDRESS_FIT_WINDOW, data);
      if (data !== 32'h0000_1234) begin
        fail($sformatf("read before write gives %08h", data));
      end
      wait_reply(ADDRESS_FIT_WINDOW, data);
      if (data !== 32'h0000_8001) begin
        fail($sformatf("read after write gives %08h", data));
      end

      // writes to read-only and unmapped addresses are dropped
      send(OPCODE_WRITE, ADDRESS_STATUS, 32'hFFFF_FFFF);
      send(OPCODE_WRITE, ADDRESS_RUN_COUNT, 32'h0000_1234);
      send(OPCODE_WRITE, 8'h05, 32'h1);
      send(OPCODE_WRITE, 8'hFF, 32'h1);
      drop_counted(4);
      expect_status_register(STATE_IDLE);
      expect_register(ADDRESS_RUN_COUNT, 32'h0);
      expect_register(8'h05, 32'h0);

      // unknown opcodes and an abort in idle
      send(4'h0, ADDRESS_SLICE_MASK, 32'hFFF);
      for (int opcode = 6; opcode < 16; opcode++) begin
        send(4'(opcode), ADDRESS_SLICE_MASK, 32'hFFF);
      end
      send(OPCODE_ABORT, 8'h00, 32'h0);
      drop_counted(12);
      expect_status_register(STATE_IDLE);
      expect_register(ADDRESS_SLICE_MASK, 32'h0000_0A5A);
      send(OPCODE_STATUS, 8'h00, 32'h0);
      wait_status(CAUSE_REQUESTED, word, 500);
      check_requested(word);
      if (status_state(word) != STATE_IDLE || status_saturation(word) != 0) begin
        fail($sformatf("REQUESTED status %016h in idle", word));
      end
      expect_quiet("commands in idle");

      // commands against a busy sequencer, one burst per phase
      stimulus.delete();
      add_random(600, 0);
      configure(12'h000, 500, 32'h0000_FF00);
      clear_model();
      expected_saturation = '0;
      send(OPCODE_RUN, 8'h00, 32'h0);
      busy_burst(STATE_CLEAR);
      wait_state(STATE_ACCUMULATE);
      busy_burst(STATE_ACCUMULATE);
      drive_stimulus(12'h000, 500);
      wait (bench.tap_beats.size() == 0);
      smp_cycles(20);
      busy_burst(STATE_CALIBRATE);
      begin
        logic [63:0] expected[$];
        expected = expected_tables(histogram, 12'h000, 32'h0000_FF00, LANES);
        wait_status(CAUSE_DONE, word, 20000);
        expected_runs++;
        check_done(word);
        compare_tables("busy sequencer", expected, 1'b0);
      end
      expect_status_register(STATE_IDLE);
      expect_register(ADDRESS_SAMPLE_COUNT, 32'd500);
      expect_quiet("busy sequencer");

      // Replies back up while out_ready is low: commands stop at bench.in_ready and
      // every reply then leaves in order.
      bench.ready_mode = READY_LOW;
      for (int i = 0; i < 40; i++) begin
        send(OPCODE_WRITE, ADDRESS_SAMPLE_COUNT, 32'(1000 + i));
        send(OPCODE_READ, ADDRESS_SAMPLE_COUNT, 32'h0);
      end
      fab_cycles(400);
      if (bench.command_queue.size() == 0) begin
        fail("inbound link took 80 commands while every reply was held");
      end
      bench.ready_mode = READY_RANDOM;
      for (int i = 0; i < 40; i++) begin
        wait_reply(ADDRESS_SAMPLE_COUNT, data);
        if (data !== 32'(1000 + i)) begin
          fail($sformatf("held reply %0d reads %08h", i, data));
        end
      end
      bench.ready_mode = READY_HIGH;
      wait_commands_sent(100);
      expect_quiet("held replies");

      release_held_replies();

      // the drop count saturates at 255
      for (int i = 0; i < 250; i++) begin
        send(4'(6 + i % 10), 8'(i), 32'(i));
      end
      drop_counted(250);
      expect_status_register(STATE_IDLE);
      send(OPCODE_STATUS, 8'h00, 32'h0);
      wait_status(CAUSE_REQUESTED, word, 500);
      check_requested(word);
      expect_quiet("drop count");
    endtask

    // INBOUND FLOW CONTROL
    // Reads offered one every third cycle back up behind held replies until
    // exactly 25 are taken. Each word then taken from the outbound link lets
    // one command through, and in_ready must rise between the bounds of the
    // interface note, counted from the clk_fab edge that took the word.
    localparam int HELD_READS = 25;
    localparam int RELEASE_TRIALS = 24;
    localparam longint EDGE_CLEARANCE_PS = 50;

    function automatic longint edge_after(longint edges[$], longint from_ps, int count);
      int seen;
      seen = 0;
      foreach (edges[i]) begin
        if (edges[i] > from_ps) begin
          seen++;
          if (seen == count) begin
            return edges[i];
          end
        end
      end
      return -1;
    endfunction

    function automatic bit clear_of(longint edges[$], longint time_ps);
      foreach (edges[i]) begin
        if (edges[i] > time_ps - EDGE_CLEARANCE_PS && edges[i] < time_ps + EDGE_CLEARANCE_PS) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    task wait_inbound_stalled(int quiet_cycles);
      int quiet;
      int accepted;
      quiet = 0;
      accepted = bench.commands_accepted;
      while (quiet < quiet_cycles) begin
        @(posedge bench.clk_fab);
        quiet = (bench.commands_accepted == accepted && bench.in_ready === 1'b0) ? quiet + 1 : 0;
        accepted = bench.commands_accepted;
      end
    endtask

    task release_held_replies();
      logic [31:0] data;
      int accepted_before;
      int judged;
      int reads;

      send(OPCODE_WRITE, ADDRESS_SAMPLE_COUNT, 32'h0000_5A17);
      expect_register(ADDRESS_SAMPLE_COUNT, 32'h0000_5A17);
      fab_cycles(50);
      accepted_before = bench.commands_accepted;
      bench.ready_mode = READY_LOW;
      bench.inbound_spacing = 2;
      bench.record_edges = 1'b1;
      reads = HELD_READS + RELEASE_TRIALS + 8;
      for (int i = 0; i < reads; i++) begin
        send(OPCODE_READ, ADDRESS_SAMPLE_COUNT, 32'h0);
      end
      wait_inbound_stalled(100);
      if (bench.commands_accepted - accepted_before != HELD_READS) begin
        fail($sformatf("held replies: the inbound link took %0d reads, expected %0d",
                       bench.commands_accepted - accepted_before, HELD_READS));
      end

      judged = 0;
      for (int trial = 0; trial < RELEASE_TRIALS; trial++) begin
        int taken;
        int rises;
        int accepted;
        int waited;
        longint taken_ps;
        longint read_earliest_ps;
        longint read_latest_ps;
        longint earliest_ps;
        longint latest_ps;

        taken = bench.words_taken;
        rises = bench.in_ready_rises;
        accepted = bench.commands_accepted;
        bench.ready_pulse = 1'b1;
        waited = 0;
        while (bench.in_ready_rises == rises && waited < 40) begin
          @(posedge bench.clk_fab);
          waited++;
        end
        fab_cycles(4);
        if (bench.words_taken != taken + 1) begin
          fail($sformatf("release %0d: %0d outbound words taken for one out_ready pulse", trial,
                         bench.words_taken - taken));
        end
        if (bench.in_ready_rises == rises) begin
          fail($sformatf("release %0d: in_ready did not rise within 40 clk_fab cycles", trial));
        end else begin
          taken_ps = bench.word_taken_ps;
          read_earliest_ps = edge_after(bench.smp_rises_ps, taken_ps, 3);
          read_latest_ps = edge_after(bench.smp_rises_ps, taken_ps, 4);
          earliest_ps = edge_after(bench.fab_rises_ps, read_earliest_ps, 3);
          latest_ps = edge_after(bench.fab_rises_ps, read_latest_ps, 4);
          if (read_earliest_ps < 0 || latest_ps < 0) begin
            fail($sformatf("release %0d: clock edges after %0d ps not recorded", trial, taken_ps));
          end else if (bench.in_ready_rise_ps < earliest_ps || bench.in_ready_rise_ps > latest_ps) begin
            fail($sformatf("release %0d: word taken at %0d ps, in_ready rose at %0d ps, bounds %0d to %0d ps", trial,
                           taken_ps, bench.in_ready_rise_ps, earliest_ps, latest_ps));
          end
          // Edges that nearly coincide race in a zero-delay simulation, so such
          // a release is checked but not counted.
          if (clear_of(bench.smp_rises_ps, taken_ps) && clear_of(bench.fab_rises_ps, read_earliest_ps)
              && clear_of(bench.fab_rises_ps, read_latest_ps)) begin
            judged++;
          end
        end

        // the beat in hand refills the FIFO, and the stall holds again
        wait_inbound_stalled(12 + trial % 8);
        if (bench.commands_accepted != accepted + 1) begin
          fail($sformatf("release %0d: %0d commands taken for one freed entry", trial,
                         bench.commands_accepted - accepted));
        end
      end
      if (judged < RELEASE_TRIALS / 3) begin
        fail($sformatf("held replies: only %0d of %0d releases clear of near edges", judged, RELEASE_TRIALS));
      end

      bench.inbound_spacing = 0;
      bench.record_edges = 1'b0;
      bench.ready_mode = READY_RANDOM;
      for (int i = 0; i < reads; i++) begin
        wait_reply(ADDRESS_SAMPLE_COUNT, data);
        if (data !== 32'h0000_5A17) begin
          fail($sformatf("released reply %0d reads %08h", i, data));
        end
      end
      bench.ready_mode = READY_HIGH;
      wait_commands_sent(100);
      expect_quiet("released replies");
      $display("%0.0f ns: held replies released %0d times, %0d clear of near edges", $realtime, RELEASE_TRIALS,
               judged);
    endtask

    // Write, run and unknown opcode are dropped while busy; read and status are served.
    task busy_burst(logic [3:0] state);
      logic [63:0] word;
      logic [31:0] data;
      send(OPCODE_WRITE, ADDRESS_SAMPLE_COUNT, 32'h0000_0007);
      send(OPCODE_RUN, 8'h00, 32'h0);
      send(4'hB, ADDRESS_SLICE_MASK, 32'h0);
      send(OPCODE_STATUS, 8'h00, 32'h0);
      send(OPCODE_READ, ADDRESS_SAMPLE_COUNT, 32'h0);
      drop_counted(3);
      wait_status(CAUSE_REQUESTED, word, 2000);
      check_requested(word);
      if (status_state(word) != state) begin
        fail($sformatf("REQUESTED status %016h, expected state %0d", word, state));
      end
      wait_reply(ADDRESS_SAMPLE_COUNT, data);
      if (data !== 32'd500) begin
        fail($sformatf("SAMPLE_COUNT %08h after a write while busy", data));
      end
    endtask

    // ABORT
    // An abort that meets the end of the run finds the sequencer idle: it is
    // then dropped and the run ends with DONE and every table.
    task abort_run(string name, logic [63:0] expected[$], int delay_cycles, bit after_samples,
                             bit stall = 1'b0);
      logic [63:0] word;
      int table_words;
      if (after_samples) begin
        wait (bench.tap_beats.size() == 0);
      end
      smp_cycles(delay_cycles);
      if (stall) begin
        bench.ready_mode = READY_LOW;
        fab_cycles(200);
      end
      send(OPCODE_ABORT, 8'h00, 32'h0);
      wait_commands_sent(2000);
      if (stall) begin
        fab_cycles(100);
        bench.ready_mode = READY_HIGH;
      end
      wait_system_status(word, 20000);
      if (status_cause(word) != CAUSE_DONE && status_cause(word) != CAUSE_ABORTED) begin
        fail($sformatf("%s: status %016h where ABORTED was expected", name, word));
      end
      table_words = bench.table_words.size();
      if (status_cause(word) == CAUSE_DONE) begin
        $display("%s: the run ended before the abort", name);
        expected_runs++;
        drop_counted(1);
        compare_tables(name, expected, 1'b0);
      end else begin
        compare_tables(name, expected, 1'b1);
      end
      fab_cycles(600);
      if (bench.table_words.size() != 0 || bench.status_words.size() != 0) begin
        fail($sformatf("%s: %0d table words and %0d status words after the run ended", name,
                       bench.table_words.size(), bench.status_words.size()));
      end
      wait_tap_idle();
      expect_status_register(STATE_IDLE);
      expect_register(ADDRESS_RUN_COUNT, 32'(expected_runs));
      expect_quiet(name);
      bench.tables_cut = 0;
      $display("%0.0f ns: %s, %0d table words before %s", $realtime, name, table_words,
               cause_name(status_cause(word)));
    endtask

    // REPLY AGAINST AN ABORT
    // A read taken one clk_fab edge before an abort, in accumulate and with
    // out_ready low, meets the ABORTED word at the outbound FIFO. Eight trials
    // have 16 words waiting and one each has 15 and 17. With 16 the order
    // follows the clk_smp edges between the two inbound FIFO writes, and a
    // trial with an edge within 50 ps of either write races in a zero-delay
    // simulation, so it is not judged.
    localparam int ORDER_TRIALS = 10;

    task reply_against_abort(int trial, int waiting, inout int judged, inout int two_edges);
      logic [63:0] word;
      logic [31:0] data;
      int accepted;
      longint read_taken_ps;
      longint abort_taken_ps;
      longint read_written_ps;
      longint abort_written_ps;
      int smp_edges;
      bit aborted_first;
      bit expected_aborted_first;
      bit clear;

      expected_saturation = '0;
      send(OPCODE_RUN, 8'h00, random32());
      wait_commands_sent(200);
      wait_state(STATE_ACCUMULATE);
      bench.ready_mode = READY_LOW;
      for (int i = 0; i < waiting; i++) begin
        send(OPCODE_READ, ADDRESS_SAMPLE_COUNT, 32'h0);
        fab_cycles(12);
      end
      fab_cycles(12 + trial);

      // date both takes by the clk_fab edge before the falling edge that sees them
      accepted = bench.commands_accepted;
      read_taken_ps = -1;
      abort_taken_ps = -1;
      send(OPCODE_READ, ADDRESS_SLICE_MASK, 32'h0);
      send(OPCODE_ABORT, 8'h00, 32'h0);
      while (bench.commands_accepted < accepted + 2) begin
        @(negedge bench.clk_fab);
        if (bench.commands_accepted >= accepted + 1 && read_taken_ps < 0) begin
          read_taken_ps = bench.fab_rise_ps;
        end
        if (bench.commands_accepted >= accepted + 2) begin
          abort_taken_ps = bench.fab_rise_ps;
        end
      end
      fab_cycles(4);

      // each command is written into the inbound FIFO at the clk_fab edge after its take
      read_written_ps = edge_after(bench.fab_rises_ps, read_taken_ps, 1);
      abort_written_ps = edge_after(bench.fab_rises_ps, abort_taken_ps, 1);
      if (abort_taken_ps != read_written_ps) begin
        fail($sformatf("reply against abort %0d: read taken at %0d ps, abort at %0d ps, not at consecutive edges", trial,
                       read_taken_ps, abort_taken_ps));
      end
      if (abort_written_ps < 0 || edge_after(bench.smp_rises_ps, abort_written_ps, 1) < 0) begin
        fail($sformatf("reply against abort %0d: clock edges after %0d ps not recorded", trial, abort_written_ps));
      end
      smp_edges = edge_after(bench.smp_rises_ps, read_written_ps, 2) <= abort_written_ps ? 2 : 1;
      clear = clear_of(bench.smp_rises_ps, read_written_ps) && clear_of(bench.smp_rises_ps, abort_written_ps);
      if (waiting < 16) begin
        expected_aborted_first = 1'b0;
      end else if (waiting > 16) begin
        expected_aborted_first = 1'b1;
      end else begin
        expected_aborted_first = smp_edges == 1;
      end

      fab_cycles(40);
      bench.ready_mode = READY_HIGH;
      while (bench.status_words.size() == 0 && bench.reply_words.size() <= waiting) begin
        @(negedge bench.clk_fab);
      end
      aborted_first = bench.reply_words.size() == waiting;
      if (aborted_first != expected_aborted_first && (clear || waiting != 16)) begin
        fail($sformatf("reply against abort %0d: %0d waiting, %0d clk_smp edges from %0d to %0d ps, %s went first",
                       trial, waiting, smp_edges, read_written_ps, abort_written_ps,
                       aborted_first ? "ABORTED" : "the reply"));
      end
      if (clear && waiting == 16) begin
        judged++;
        two_edges += smp_edges == 2;
      end

      wait_status(CAUSE_ABORTED, word, 400);
      fab_cycles(40);
      for (int i = 0; i < waiting; i++) begin
        wait_reply(ADDRESS_SAMPLE_COUNT, data, 10);
      end
      wait_reply(ADDRESS_SLICE_MASK, data, 10);
      expect_status_register(STATE_IDLE);
      expect_quiet($sformatf("reply against abort %0d", trial));
    endtask

    task replies_against_abort();
      int judged;
      int two_edges;
      judged = 0;
      two_edges = 0;
      bench.record_edges = 1'b1;
      for (int trial = 0; trial < ORDER_TRIALS; trial++) begin
        reply_against_abort(trial, trial == 8 ? 15 : trial == 9 ? 17 : 16, judged, two_edges);
      end
      bench.record_edges = 1'b0;
      if (judged < 3) begin
        fail($sformatf("reply against abort: only %0d of 8 trials clear of near edges", judged));
      end
      $display("%0.0f ns: reply against abort, 16 words waiting in 8 trials, %0d clear of near edges, %0d of them %s",
               $realtime, judged, two_edges, "with two clk_smp edges");
    endtask

    task test_abort();
      logic [63:0] expected[$];
      logic [63:0] word;
      longint full_cycles;
      int fractions[12] = '{1, 4, 8, 15, 25, 32, 45, 55, 66, 75, 88, 96};

      stimulus.delete();
      add_random(400, 10);
      configure(12'h000, 300, 32'h0000_FF00);

      // abort in clear
      clear_model();
      send(OPCODE_RUN, 8'h00, 32'h0);
      abort_run("abort in clear", expected, 0, 1'b0);

      // abort in accumulate, part way through the samples
      send(OPCODE_RUN, 8'h00, 32'h0);
      wait_state(STATE_ACCUMULATE);
      for (int i = 0; i < 150; i++) begin
        bench.tap_beats.push_back({1'b0, stimulus[i]});
      end
      abort_run("abort in accumulate", expected, 0, 1'b1);

      // the full run sets the scale of the abort points
      calibrate("before aborts", 12'h000, 300, 32'h0000_FF00, 1'b1);
      full_cycles = bench.table_end_cycle - bench.last_sample_cycle;
      foreach (fractions[i]) begin
        int delay;
        delay = int'(full_cycles * fractions[i] / 100);
        start_run(12'h000, 300);
        expected = expected_tables(histogram, 12'h000, 32'h0000_FF00, LANES);
        abort_run($sformatf("abort at %0d%% of calibrate", fractions[i]), expected, delay, 1'b1);
      end

      // abort while the outbound link is stalled mid-table
      start_run(12'h000, 300);
      expected = expected_tables(histogram, 12'h000, 32'h0000_FF00, LANES);
      abort_run("abort with out_ready low", expected, int'(full_cycles / 2), 1'b1, 1'b1);

      // An abort and a run back to back while samples are in flight: the
      // new run's clear must wait for the aborted run's histogram writes.
      send(OPCODE_RUN, 8'h00, 32'h0);
      wait_state(STATE_ACCUMULATE);
      for (int i = 0; i < 200; i++) begin
        bench.tap_beats.push_back({1'b0, 1'b1, random_codes()});
      end
      wait (bench.tap_beats.size() <= 40);
      send(OPCODE_ABORT, 8'h00, 32'h0);
      send(OPCODE_RUN, 8'h00, 32'h0);
      wait_status(CAUSE_ABORTED, word, 2000);
      expected.delete();
      compare_tables("abort before a run", expected, 1'b0);
      wait_tap_idle();
      clear_model();
      expected_saturation = '0;
      wait_state(STATE_ACCUMULATE);
      stimulus.delete();
      add_random(400, 10);
      drive_stimulus(12'h000, 300);
      expected = expected_tables(histogram, 12'h000, 32'h0000_FF00, LANES);
      wait_status(CAUSE_DONE, word, 20000);
      expected_runs++;
      check_done(word);
      compare_tables("run right after an abort", expected, 1'b0);
      wait_tap_idle();
      expect_status_register(STATE_IDLE);
      expect_register(ADDRESS_RUN_COUNT, 32'(expected_runs));
      expect_quiet("run right after an abort");

      replies_against_abort();

      calibrate("after aborts", 12'h000, 300, 32'h0000_FF00);
    endtask

    // RESETS
    // Arms one reset pulse and waits until the top module has driven it.
    task pulse_reset(int which, longint length_ps, longint stagger_ps = 0, longint delay_ps = 0,
                     int accept_target = -1);
      int done_before;
      done_before = bench.pulses_done;
      bench.pulse_which = which;
      bench.pulse_length_ps = length_ps;
      bench.pulse_stagger_ps = stagger_ps;
      bench.pulse_delay_ps = delay_ps;
      bench.pulse_accept_target = accept_target;
      bench.pulse_armed = 1'b1;
      wait (bench.pulses_done > done_before);
    endtask

    // After the links close: forget the words of the old stream, offer the
    // first access so it is taken in the first cycle the link opens, and check
    // the RESET status and the reset values.
    task recover_from_reset(string name, bit run_first = 1'b0);
      logic [63:0] word;
      logic [31:0] data;
      int closures;
      closures = bench.reset_closures;
      while (bench.reset_closures == closures) begin
        @(posedge bench.clk_fab);
      end
      bench.command_queue.delete();
      bench.tap_beats.delete();
      bench.withdraw_offer = 1'b1;
      bench.table_words.delete();
      bench.status_words.delete();
      bench.reply_words.delete();
      bench.tables_cut = 0;
      expected_drops = 0;
      expected_runs = 0;
      expected_saturation = '0;
      bench.ready_mode = READY_HIGH;
      @(posedge bench.clk_fab);
      if (run_first) begin
        send(OPCODE_RUN, 8'h00, 32'h0);
      end else begin
        send(OPCODE_READ, ADDRESS_SAMPLE_COUNT, 32'h0);
      end
      bench.first_access_name = name;
      bench.first_access_pending = 1'b1;
      wait (bench.rst_smp_n && bench.rst_fab_n);
      wait_link_open(name);
      wait_status(CAUSE_RESET, word, 200);
      if (word[55:16] != 0) begin
        fail($sformatf("%s: RESET status %016h has fields set", name, word));
      end
      if (run_first) begin
        send(OPCODE_ABORT, 8'h00, 32'h0);
        wait_status(CAUSE_ABORTED, word, 2000);
      end else begin
        wait_reply(ADDRESS_SAMPLE_COUNT, data, 200);
        if (data !== RESET_SAMPLE_COUNT) begin
          fail($sformatf("%s: first read after reset gives %08h", name, data));
        end
      end
      expect_register(ADDRESS_SLICE_MASK, RESET_SLICE_MASK);
      expect_register(ADDRESS_FIT_WINDOW, RESET_FIT_WINDOW);
      expect_register(ADDRESS_RUN_COUNT, 32'h0);
      expect_status_register(STATE_IDLE);
      expect_quiet(name);
    endtask

    task wait_link_open(string name);
      int waited;
      waited = 0;
      while (bench.first_access_pending) begin
        @(posedge bench.clk_fab);
        waited++;
        if (waited > 100) begin
          fail($sformatf("%s: inbound link still closed 100 cycles after reset", name));
          bench.first_access_pending = 1'b0;
          return;
        end
      end
    endtask

    // Background traffic of status requests; stops at a reset closure.
    task status_traffic(int closures);
      while (bench.reset_closures == closures) begin
        fab_cycles(30 + random_below(60));
        if (bench.reset_closures == closures && bench.command_queue.size() < 2) begin
          send(OPCODE_STATUS, 8'h00, 32'h0);
        end
      end
    endtask

    function string pin_name(int which);
      case (which)
        0: return "rst_smp_n";
        1: return "rst_fab_n";
        default: return "both pins";
      endcase
    endfunction

    function string phase_name(int phase);
      case (phase)
        0: return "clear";
        1: return "accumulate";
        2: return "ensemble pass";
        default: return "tables";
      endcase
    endfunction

    // Resets one domain's pin in the middle of a run with traffic on both
    // links. phase: 0 clear, 1 accumulate, 2 early calibrate, 3 tables.
    task reset_in_traffic(int which, int phase);
      string name;
      int closures;
      name = $sformatf("%s reset in %s", pin_name(which), phase_name(phase));
      stimulus.delete();
      add_random(700, 10);
      configure(12'h000, 600, 32'h0000_FF00);
      closures = bench.reset_closures;
      bench.ready_mode = READY_RANDOM;
      fork
        status_traffic(closures);
        begin
          clear_model();
          send(OPCODE_RUN, 8'h00, 32'h0);
          if (phase == 0) begin
            wait_commands_sent(100);
            smp_cycles(random_below(50));
          end else begin
            wait_state(STATE_ACCUMULATE);
            drive_stimulus(12'h000, 600);
            if (phase == 1) begin
              smp_cycles(100 + random_below(300));
            end else begin
              wait (bench.tap_beats.size() == 0);
              smp_cycles(phase == 2 ? 10 + random_below(50) : 500 + random_below(500));
            end
          end
          fork
            pulse_reset(which, 16000 + 1000 * random_below(30), 2000 + 1000 * random_below(10));
            recover_from_reset(name);
          join
        end
      join
      $display("%0.0f ns: %s recovered", $realtime, name);
      stimulus.delete();
      add_random(400, 0);
      calibrate({name, ", next run"}, 12'h000, 300, 32'h0000_FF00);
    endtask

    task test_reset_domain(int which);
      for (int phase = 0; phase < 4; phase++) begin
        reset_in_traffic(which, phase);
      end
      // a run command as the first access after the reset
      stimulus.delete();
      add_random(400, 0);
      configure(12'h000, 300, 32'h0000_FF00);
      send(OPCODE_RUN, 8'h00, 32'h0);
      wait_commands_sent(100);
      fork
        pulse_reset(which, MINIMUM_RESET_PS);
        recover_from_reset("reset with a run as first access", 1'b1);
      join
      calibrate("after reset sequence", 12'h000, 300, 32'h0000_FF00);
    endtask

    // Minimum-length resets at every offset across a read's round trip, from
    // the command's acceptance through both crossings to the reply, with each
    // pin alone and both together.
    task test_reset_sweep();
      logic [31:0] data;
      longint round_trip_cycles;
      longint start_cycle;
      int steps;

      start_cycle = bench.fab_cycle;
      send(OPCODE_READ, ADDRESS_FIT_WINDOW, 32'h0);
      wait_reply(ADDRESS_FIT_WINDOW, data);
      round_trip_cycles = bench.fab_cycle - bench.last_accept_cycle;
      steps = int'((round_trip_cycles * 1000 + 3000) / 600) + 1;
      $display("read round trip %0d clk_fab cycles, %0d reset offsets for each pin choice", round_trip_cycles, steps);

      for (int which = 0; which < 3; which++) begin
        for (int step = 0; step < steps; step++) begin
          int target;
          target = bench.commands_accepted + 2;
          send(OPCODE_WRITE, ADDRESS_FIT_WINDOW, 32'h0000_1020);
          send(OPCODE_READ, ADDRESS_FIT_WINDOW, 32'h0);
          fork
            pulse_reset(which, MINIMUM_RESET_PS, random_below(8000), step * 600 + random_below(600), target);
            recover_from_reset($sformatf("minimum reset, pin choice %0d, offset step %0d", which, step));
          join
        end
      end

      // minimum resets from random states of a run
      for (int i = 0; i < 9; i++) begin
        stimulus.delete();
        add_random(400, 20);
        configure(12'h000, 250, 32'h0000_FF00);
        bench.ready_mode = READY_RANDOM;
        start_run(12'h000, 250);
        smp_cycles(random_below(1800));
        fork
          pulse_reset(i % 3, MINIMUM_RESET_PS, random_below(4000));
          recover_from_reset($sformatf("minimum reset %0d in a run", i));
        join
      end

      stimulus.delete();
      add_random(500, 0);
      calibrate("after reset sweep", 12'h000, 400, 32'h0000_FF00);
      $display("reset sweep took %0d clk_fab cycles", bench.fab_cycle - start_cycle);
    endtask

    // CAPTURE
    // Arms one capture and waits until the top module has driven it.
    task capture(int domain, logic [95:0] codes);
      int done_before;
      done_before = bench.captures_done;
      bench.capture_loads = 0;
      bench.capture_domain = domain;
      bench.capture_codes = codes;
      bench.capture_armed = 1'b1;
      wait (bench.captures_done > done_before);
    endtask

    function string domain_name(int domain);
      return domain == 0 ? "clk_smp" : "clk_fab";
    endfunction

    // At-speed capture in each domain. The clk_fab controller passes two
    // edges, each loading the outbound register once, and the clk_smp
    // controller passes none of them. In a run the clk_smp controller's two
    // edges take the held tap beat twice and the clk_fab one's take it never.
    // The block then carries on as if its clocks had paused.
    task test_capture();
      logic [31:0] data;
      logic [63:0] word;
      logic [63:0] expected[$];
      logic [95:0] codes;
      logic [31:0] count;
      int split;

      // replies held in the outbound FIFO, in idle
      for (int domain = 1; domain >= 0; domain--) begin
        bench.ready_mode = READY_LOW;
        for (int i = 0; i < 10; i++) begin
          send(OPCODE_WRITE, ADDRESS_SAMPLE_COUNT, 32'(2000 + 16 * domain + i));
          send(OPCODE_READ, ADDRESS_SAMPLE_COUNT, 32'h0);
        end
        wait_commands_sent(2000);
        fab_cycles(100);
        capture(domain, random_codes());
        if (bench.capture_loads != 2 * domain) begin
          fail($sformatf("%s capture: the outbound register loaded %0d times, expected %0d", domain_name(domain),
                         bench.capture_loads, 2 * domain));
        end
        bench.ready_mode = READY_RANDOM;
        for (int i = 0; i < 10; i++) begin
          wait_reply(ADDRESS_SAMPLE_COUNT, data);
          if (data !== 32'(2000 + 16 * domain + i)) begin
            fail($sformatf("%s capture: held reply %0d reads %08h", domain_name(domain), i, data));
          end
        end
        bench.ready_mode = READY_HIGH;
        expect_quiet($sformatf("%s capture in idle", domain_name(domain)));
      end

      // both captures in the middle of accumulate
      stimulus.delete();
      add_random(300, 10);
      split = stimulus.size();
      codes = random_codes();
      add_beat(1'b1, codes);
      add_beat(1'b1, codes);
      add_random(300, 10);
      count = count_valid() - 10;
      configure(12'h000, count, 32'h0000_FF00);
      expect_quiet("capture before run");
      clear_model();
      expected_saturation = '0;
      send(OPCODE_RUN, 8'h00, random32());
      wait_commands_sent(200);
      wait_state(STATE_ACCUMULATE);
      drive_stimulus(12'h000, count, split);
      wait_tap_idle();
      fab_cycles(20);
      capture(1, random_codes());
      if (bench.capture_loads != 0) begin
        fail($sformatf("clk_fab capture in accumulate: %0d outbound loads from an empty FIFO", bench.capture_loads));
      end
      capture(0, codes);
      if (bench.capture_loads != 0) begin
        fail($sformatf("clk_smp capture in accumulate: %0d outbound loads", bench.capture_loads));
      end
      release_held(2);
      expected = expected_tables(histogram, 12'h000, 32'h0000_FF00, LANES);
      expected_saturation = saturation_flags(histogram, 12'h000);
      wait_status(CAUSE_DONE, word, 40000);
      expected_runs++;
      check_done(word);
      compare_tables("captures in accumulate", expected, 1'b0);
      wait_tap_idle();
      expect_status_register(STATE_IDLE);
      expect_register(ADDRESS_RUN_COUNT, 32'(expected_runs));
      expect_quiet("captures in accumulate");

      stimulus.delete();
      add_random(500, 10);
      calibrate("after captures", 12'h000, 400, 32'h0000_FF00);
    endtask

    task run(string test_name);
      logic [63:0] word;

      // the top module releases the power-on reset
      wait_status(CAUSE_RESET, word, 300);
      if (word[55:16] != 0) begin
        fail($sformatf("power-on RESET status %016h has fields set", word));
      end

      case (test_name)
        "workload": test_workload();
        "patterns": test_patterns();
        "saturation": test_saturation();
        "saturation_word": test_saturation_word();
        "masks": test_masks();
        "backpressure": test_backpressure();
        "commands": test_commands();
        "abort": test_abort();
        "reset_smp": test_reset_domain(0);
        "reset_fab": test_reset_domain(1);
        "reset_sweep": test_reset_sweep();
        "capture": test_capture();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
    endtask

  endclass

endpackage
