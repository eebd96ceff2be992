`timescale 1ns/1ps

module outbound_checker
  import cal_reference_pkg::*;
(
  cal_bench_if bench
);

  bit enabled = 1'b0;

  // FRAMING STATE
  int residual_index = -1;
  bit expect_reset_status = 1'b0;

  // RESET WINDOW STATE
  bit pins_low_seen = 1'b0;
  int edges_since_fall = 0;
  int edges_since_release = 0;
  bit release_window = 1'b0;

  // HANDSHAKE STATE
  bit offered = 1'b0;
  logic [63:0] offered_word;

  // CAPTURE STATE
  bit in_test_mode = 1'b0;
  logic held_valid;
  logic held_ready;
  logic [63:0] held_data;

  function automatic void take_word(logic [63:0] word);
    logic [3:0] kind;
    kind = word_type(word);

    if (expect_reset_status) begin
      expect_reset_status = 1'b0;
      if (kind != TYPE_STATUS || status_cause(word) != CAUSE_RESET) begin
        fail($sformatf("first outbound word after reset is %016h, not a RESET status", word));
      end
    end

    case (kind)
      TYPE_HEADER: begin
        if (residual_index >= 0) begin
          fail($sformatf("header %016h inside a table after %0d residual words", word, residual_index));
        end
        if (word[7:0] != 0 || word[55:52] != 0) begin
          fail($sformatf("header %016h has reserved bits set", word));
        end
        residual_index = 0;
        bench.table_words.push_back(word);
      end

      TYPE_RESIDUALS: begin
        if (residual_index < 0) begin
          fail($sformatf("residual word %016h outside a table", word));
        end else begin
          bench.table_words.push_back(word);
          residual_index++;
          if (residual_index == 64) begin
            residual_index = -1;
            bench.tables_complete++;
            bench.table_end_cycle = bench.smp_cycle;
          end
        end
      end

      TYPE_STATUS: begin
        if (residual_index >= 0) begin
          if (status_cause(word) == CAUSE_ABORTED) begin
            bench.tables_cut++;
            residual_index = -1;
          end else begin
            fail($sformatf("%s status %016h inside a table", cause_name(status_cause(word)), word));
          end
        end
        if (word[15:0] != 0 || status_cause(word) > CAUSE_REQUESTED || status_state(word) > 3) begin
          fail($sformatf("status word %016h has a bad field", word));
        end
        bench.status_words.push_back(word);
      end

      TYPE_REPLY: begin
        if (residual_index >= 0) begin
          fail($sformatf("reply %016h inside a table", word));
        end
        if (word[51:32] != 0) begin
          fail($sformatf("reply %016h has reserved bits set", word));
        end
        bench.reply_words.push_back(word);
      end

      default: begin
        fail($sformatf("outbound word %016h has unknown type %0h", word, kind));
      end
    endcase
  endfunction

  // Ports close from the fourth clk_fab edge after a pin falls and stay
  // closed until at least the tenth edge after both pins are high again.
  function automatic void check_closed(string when);
    if (bench.in_ready !== 1'b0 || bench.out_valid !== 1'b0) begin
      fail($sformatf("port open %s: bench.in_ready %b bench.out_valid %b", when, bench.in_ready, bench.out_valid));
    end
  endfunction

  always @(posedge bench.clk_fab) begin
    bit pins_low;
    pins_low = !(bench.rst_smp_n && bench.rst_fab_n);

    // RESET WINDOWS
    if (pins_low) begin
      edges_since_fall = pins_low_seen ? edges_since_fall + 1 : 1;
      pins_low_seen = 1'b1;
      release_window = 1'b0;
      if (edges_since_fall >= 4) begin
        check_closed($sformatf("at clk_fab edge %0d after a reset pin fell", edges_since_fall));
      end
      if (edges_since_fall == 4) begin
        bench.reset_closures++;
        offered = 1'b0;
        if (residual_index >= 0) begin
          bench.tables_cut++;
          residual_index = -1;
        end
        expect_reset_status = 1'b1;
        enabled = 1'b1;
      end
    end else begin
      if (pins_low_seen) begin
        pins_low_seen = 1'b0;
        release_window = 1'b1;
        edges_since_release = 0;
      end
      if (release_window) begin
        edges_since_release++;
        check_closed($sformatf("at clk_fab edge %0d after the reset pins rose", edges_since_release));
        if (edges_since_release >= 10) begin
          release_window = 1'b0;
        end
      end
    end

    // CAPTURE
    // In test mode the design takes only its controller's capture edges. The
    // bench holds out_ready high through them, so every load of the output
    // register shows as a change and the word it replaced was taken.
    if (bench.test_mode === 1'b1) begin
      if (!in_test_mode) begin
        in_test_mode = 1'b1;
      end else if (bench.out_valid !== held_valid || bench.out_data !== held_data) begin
        bench.capture_loads++;
        if (held_valid === 1'b1 && held_ready !== 1'b1) begin
          fail($sformatf("outbound word %016h replaced in test mode with out_ready low", held_data));
        end else if (enabled && held_valid === 1'b1) begin
          take_word(held_data);
        end
      end
      held_valid = bench.out_valid;
      held_ready = bench.out_ready;
      held_data = bench.out_data;
    end else if (in_test_mode) begin
      in_test_mode = 1'b0;
    end

    // OUTBOUND HANDSHAKE
    // Beats may still pass in the first three edges after a pin falls.
    if (in_test_mode) begin
      offered = 1'b0;
    end else if (enabled && (!pins_low || edges_since_fall < 4)) begin
      if (!pins_low && offered && bench.out_valid !== 1'b1) begin
        fail($sformatf("bench.out_valid fell without a transfer while offering %016h", offered_word));
      end
      if (!pins_low && offered && bench.out_valid === 1'b1 && bench.out_data !== offered_word) begin
        fail($sformatf("bench.out_data changed from %016h to %016h without a transfer", offered_word, bench.out_data));
      end
      if (bench.out_valid === 1'b1 && $isunknown(bench.out_data)) begin
        fail("bench.out_data unknown while bench.out_valid is high");
      end
      if (bench.out_valid === 1'b1 && bench.out_ready === 1'b1) begin
        bench.words_taken++;
        bench.word_taken_ps = bench.fab_rise_ps;
        take_word(bench.out_data);
        offered = 1'b0;
      end else begin
        offered = bench.out_valid === 1'b1;
        offered_word = bench.out_data;
      end
    end else begin
      offered = 1'b0;
    end

    if (enabled && ($isunknown(bench.in_ready) || (!pins_low && $isunknown(bench.out_valid)))) begin
      fail("link handshake signal unknown after reset");
    end
  end

endmodule
