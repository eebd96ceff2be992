--- a/design.json
+++ b/design.json
@@ -82,7 +82,7 @@
       "+test=reset_smp,reset_fab",
       "+test=reset_sweep",
       "+test=capture",
-      "+test=masked_last_pass,status_owed,status_fields,done_order"
+      "+test=masked_last_pass,status_owed,status_fields,done_order,done_masked"
     ]
   },
   "spec": "doc/specification.rst",
--- a/rtl/sequencer.sv
+++ b/rtl/sequencer.sv
@@ -288,7 +288,7 @@ module sequencer
 
   // From the end of the last table to the cycle that raises DONE, so that no
   // waiting reply takes the boundary ahead of the DONE word.
-  assign done_owed = ((state == STATE_CALIBRATE) & (phase == PHASE_TABLES)
+  assign done_owed = ((state == STATE_CALIBRATE) & (unmasked_count != 4'd0)
                       & (tables_complete | (table_done & (tables_done + 4'd1 == unmasked_count)))) | run_done;
 
 endmodule
--- a/tb/cal_bench_pkg.sv
+++ b/tb/cal_bench_pkg.sv
@@ -33,6 +33,12 @@ package cal_bench_pkg;
   localparam logic [31:0] LONG_SAMPLE_COUNT = 32'hFFFF_FFF0;
   localparam logic [31:0] TEST_WINDOW = 32'h0000_FE00;
 
+  // A read or status command taken this many clk_fab cycles or more ahead of
+  // DONE was executed in calibrate. Its execution (1 ns and up to five
+  // clk_smp edges after the take) and the way of DONE from the end of the run
+  // to the port (three clk_smp edges and up to 4 ns) add to about 12 ns.
+  localparam int DONE_MARGIN_CYCLES = 20;
+
   typedef string name_queue_t[$];
 
   // The test procedures are class methods so that the simulator builds each
@@ -2374,6 +2380,155 @@ package cal_bench_pkg;
       done_against_reply("status command waiting through the last table", OPCODE_STATUS);
     endtask
 
+    // DONE AFTER MASKED PASSES
+    // The run's last passes hold only masked slices, so the run goes on after
+    // its last table has left. A read of STATUS or a status command taken in
+    // that gap is executed in calibrate and still leaves after DONE.
+    task done_after_masked_passes(string name, logic [11:0] mask, logic [3:0] opcode, int delay_cycles);
+      logic [63:0] expected[$];
+      logic [63:0] word;
+      longint taken[$];
+      longint table_end;
+      longint accepted;
+      longint done_taken;
+      longint reply_taken;
+      int tables;
+      int tables_before;
+      int accepted_before;
+      int words;
+      int waited;
+      int done_index;
+      int reply_index;
+      logic [3:0] state;
+      int runs;
+
+      stimulus.delete();
+      add_random(200, 0);
+      configure(mask, 200, TEST_WINDOW);
+      expect_quiet({name, " before run"});
+      start_run(mask, 200);
+      expected = expected_tables(histogram, mask, TEST_WINDOW, LANES);
+      expected_saturation = saturation_flags(histogram, mask);
+      tables = expected.size() / TABLE_WORDS;
+      tables_before = bench.tables_complete;
+      log_start();
+
+      // last residual word taken
+      waited = 0;
+      while (bench.tables_complete - tables_before < tables && bench.status_words.size() == 0 && waited < 20000)
+      begin
+        @(negedge bench.clk_fab);
+        waited++;
+      end
+      table_end = bench.fab_cycle;
+      if (bench.tables_complete - tables_before != tables || bench.outbound_log.size() != expected.size()) begin
+        fail($sformatf("%s: %0d of %0d tables and %0d words in all taken before the command", name,
+                       bench.tables_complete - tables_before, tables, bench.outbound_log.size()));
+        show_log(name);
+      end
+
+      // command, and the cycle of every later word
+      words = expected.size() + 2;
+      accepted_before = bench.commands_accepted;
+      waited = 0;
+      while ((bench.outbound_log.size() < words || bench.commands_accepted == accepted_before) && waited < 3000)
+      begin
+        if (waited == delay_cycles) begin
+          send(opcode, opcode == OPCODE_READ ? ADDRESS_STATUS : 8'h00, random32());
+        end
+        @(negedge bench.clk_fab);
+        waited++;
+        while (expected.size() + taken.size() < bench.outbound_log.size()) begin
+          taken.push_back(bench.fab_cycle - table_end);
+        end
+      end
+      accepted = bench.last_accept_cycle - table_end;
+      fab_cycles(200);
+      expected_runs++;
+      if (bench.outbound_log.size() != words) begin
+        fail($sformatf("%s: %0d outbound words taken, expected %0d", name, bench.outbound_log.size(), words));
+        show_log(name);
+      end
+
+      // order
+      done_index = -1;
+      reply_index = -1;
+      for (int i = expected.size(); i < bench.outbound_log.size(); i++) begin
+        word = bench.outbound_log[i];
+        if (done_index < 0 && word_type(word) == TYPE_STATUS && status_cause(word) == CAUSE_DONE) begin
+          done_index = i;
+        end
+        if (reply_index < 0 && ((opcode == OPCODE_READ && word_type(word) == TYPE_REPLY)
+                                || (opcode == OPCODE_STATUS && word_type(word) == TYPE_STATUS
+                                    && status_cause(word) == CAUSE_REQUESTED))) begin
+          reply_index = i;
+        end
+      end
+      done_taken = done_index < 0 ? -1 : taken[done_index - expected.size()];
+      reply_taken = reply_index < 0 ? -1 : taken[reply_index - expected.size()];
+      if (done_index < 0 || reply_index < 0) begin
+        fail($sformatf("%s: DONE or reply missing", name));
+      end else if (reply_index < done_index) begin
+        fail($sformatf("%s: %s taken %0d clk_fab cycles after the last residual word, ahead of DONE at %0d", name,
+                       logged_text(reply_index), reply_taken, done_taken));
+      end else if (done_index != expected.size() || reply_index != expected.size() + 1) begin
+        fail($sformatf("%s: DONE is outbound word %0d and the reply word %0d, expected %0d and %0d", name,
+                       done_index, reply_index, expected.size(), expected.size() + 1));
+      end
+
+      // contents
+      if (done_index >= 0) begin
+        check_logged_status(name, done_index, CAUSE_DONE, STATE_IDLE, expected_drops, expected_runs,
+                            expected_saturation);
+      end
+      if (reply_index >= 0) begin
+        // The reply holds the fields at its execution: in calibrate when the
+        // command was taken well before DONE, in idle when taken after it.
+        word = logged(reply_index);
+        state = opcode == OPCODE_READ ? 4'(word[1:0]) : status_state(word);
+        if (done_taken - accepted >= DONE_MARGIN_CYCLES) begin
+          state = STATE_CALIBRATE;
+        end else if (accepted >= done_taken || state != STATE_CALIBRATE) begin
+          state = STATE_IDLE;
+        end
+        runs = state == STATE_CALIBRATE ? expected_runs - 1 : expected_runs;
+        $display("%s: command taken at %0d, DONE at %0d, reply at %0d clk_fab cycles, state %0d", name, accepted,
+                 done_taken, reply_taken, state);
+        if (opcode == OPCODE_READ) begin
+          check_logged_reply(name, reply_index, ADDRESS_STATUS, {8'd0, 8'(expected_drops), expected_saturation,
+                                                                 2'd0, state[1:0]});
+        end else begin
+          check_logged_status(name, reply_index, CAUSE_REQUESTED, state, expected_drops, runs,
+                              expected_saturation);
+        end
+      end
+      compare_tables(name, expected, 1'b0);
+      if (bench.tables_cut != 0) begin
+        fail($sformatf("%s: %0d tables cut", name, bench.tables_cut));
+      end
+      log_stop();
+      wait_tap_idle();
+      expect_idle_after(name);
+    endtask
+
+    // With only pass 3 masked, DONE follows the last table by about 27 ns at
+    // 1.125 GHz and 13 ns at 1.2 GHz, so that mask takes shorter steps.
+    task test_done_masked();
+      logic [11:0] masks[$];
+      int steps[$];
+      masks = {12'hCCC, 12'hDFC, 12'hEDC, 12'h888};
+      steps = {20, 20, 20, 4};
+      expect_idle("before done after masked passes");
+      foreach (masks[m]) begin
+        for (int delay = 0; delay <= 3 * steps[m]; delay += steps[m]) begin
+          done_after_masked_passes($sformatf("mask %03h, read %0d cycles after the last table", masks[m], delay),
+                                   masks[m], OPCODE_READ, delay);
+          done_after_masked_passes($sformatf("mask %03h, status command %0d cycles after the last table", masks[m],
+                                             delay), masks[m], OPCODE_STATUS, delay);
+        end
+      end
+    endtask
+
     // TEST LIST
     // A run may name several tests, separated by commas, which then follow
     // each other without a reset.
@@ -2426,6 +2581,7 @@ package cal_bench_pkg;
         "status_owed": test_status_owed();
         "status_fields": test_status_fields();
         "done_order": test_done_order();
+        "done_masked": test_done_masked();
         default: fail($sformatf("unknown test %s", test_name));
       endcase
     endtask
