--- a/design.json
+++ b/design.json
@@ -79,10 +79,10 @@
       "+test=backpressure",
       "+test=commands",
       "+test=abort",
-      "+test=reset_smp",
-      "+test=reset_fab",
+      "+test=reset_smp,reset_fab",
       "+test=reset_sweep",
-      "+test=capture"
+      "+test=capture",
+      "+test=masked_last_pass,status_owed,status_fields,done_order"
     ]
   },
   "spec": "doc/specification.rst",
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -88,12 +88,13 @@
 Flow control
 ~~~~~~~~~~~~
 
-Behind its pin registers the inbound link has a FIFO of eight words, and the decoder holds one more command while it waits to
-execute it. ``in_ready`` is high while the FIFO has more than two free words as the clk_fab side sees them, which leaves room
-for the beats already on their way when it falls. The clk_fab side sees a read of the FIFO through its Gray-coded read
-pointer, a two-stage synchronizer and the ``in_ready`` register. When a read leaves three words free, ``in_ready`` therefore
-rises at the third clk_fab edge after the clk_smp edge of that read, or at the fourth when the first synchronizer stage
-samples the pointer as it changes.
+Behind its pin registers the inbound link has a FIFO of eight words, and the decoder holds one more command while it waits
+to execute it. A run command in idle waits there, and the commands behind it with it, from the event that owes a RESET, DONE
+or ABORTED status word until that word is written to the outbound FIFO. ``in_ready`` is high while the FIFO has more than
+two free words as the clk_fab side sees them, which leaves room for the beats already on their way when it falls. The
+clk_fab side sees a read of the FIFO through its Gray-coded read pointer, a two-stage synchronizer and the ``in_ready``
+register. When a read leaves three words free, ``in_ready`` therefore rises at the third clk_fab edge after the clk_smp edge
+of that read, or at the fourth when the first synchronizer stage samples the pointer as it changes.
 
 The outbound side holds 17 words, 16 in its FIFO and one in the output register. With ``out_ready`` low, read commands back
 up in this order: 17 replies fill the outbound side, one more waits in the reply slot, one read is decoded and waits for the
@@ -168,6 +169,9 @@
 0x4  reply     [59:52] register address, [51:32] zero, [31:0] data
 ==== ========= ====================================================================================================
 
+A status word carries the state, saturation flags, drop count and run count as they stand just after its event: the end
+of the reset, the end of the run (state 0, the run counted), the abort (state 0), or the execution of the status command.
+
 Header flags: bit 0 SATURATED (a bin of this slice reached 65535), bit 1 DEGENERATE (the window holds fewer than two
 codes with samples, so offset and gain are 0), bit 2 GAIN_CLAMP, bit 3 OFFSET_CLAMP. Flag bits 4 to 7 are 0. Status causes: 0 RESET, 1 DONE,
 2 ABORTED, 3 REQUESTED.
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -80,13 +80,14 @@
 Unit clock gates
 ~~~~~~~~~~~~~~~~
 
-There is one gate per histogram lane, one per interpolation lane, one for the ensemble builder and one for the fit solver and
-formatter, each with its test enable on scan_en. A histogram lane's gate is open in clear, and in the other phases of a run when
-its slice is unmasked. The fit solver and formatter's gate is open in calibrate and in the cycle that an abort ends a run. It
-is also open from a reset, the end of a run or an abort until the RESET, DONE or ABORTED status word that this event owes
-has been written to the outbound FIFO, while a decoded read or status command waits for its reply, and in every cycle in
-which the formatter writes the outbound FIFO. It is closed at all other times. Every unit gate is forced open while its
-domain is in reset, so that registers behind a closed gate still see the reset edges.
+There is one gate per histogram lane, one per interpolation lane, one for the ensemble builder and one for the fit solver
+and formatter, each with its test enable on scan_en. A histogram lane's gate is open in clear, and in the other phases of a
+run when its slice is unmasked. The fit solver and formatter's gate is open in calibrate and in the cycle that an abort ends
+a run. It is also open from a reset, the end of a run or an abort until the RESET, DONE or ABORTED status word that this
+event owes has been written to the outbound FIFO, while a decoded read or status command waits for its reply, and in every
+cycle in which the formatter writes the outbound FIFO. A run ends only once the solver is idle, so no pulse that
+free-running logic counts is left high behind the closed gate. It is closed at all other times. Every unit gate is forced
+open while its domain is in reset, so that registers behind a closed gate still see the reset edges.
 
 Clock-domain crossings
 ~~~~~~~~~~~~~~~~~~~~~~
@@ -239,7 +240,8 @@
 the sums of x and x squared and the denominator are therefore formed once per run, from the bins that the ensemble builder
 writes. Per slice the solver forms four products and two divisions with a pipelined multiplier and a radix-4 divider, in at
 most 64 cycles, so the four slices of a pass fit inside one 280-cycle pass. It holds one result for the formatter and takes
-the next slice's sums only when that result has gone.
+the next slice's sums only when that result has gone. The run ends when every table is written and the solver has taken or
+skipped every slice, so no work of one run is left for the next.
 
 The window resets to codes 0 to 254 from release 1.1, where release 1.0 took codes 0 to 255. Code 255 has no upper
 transition. Every unmasked slice counts the same number of samples, so its error is 0 whenever it holds samples, as it does
@@ -248,8 +250,11 @@
 
 The formatter reads one slice's errors from its macro at one word per cycle, in fit order, while the lanes run the next pass
 on other macros. It forms four residuals a cycle as the line at x, x+1, x+2 and x+3, stepping the line by four gains a word,
-so it needs adders only. An empty code's residual is sent as 0, which the corrector applies as no correction. Outbound
-words are typed, packets are never interleaved, and an abort ends a table with an ABORTED status word.
+so it needs adders only. An empty code's residual is sent as 0, which the corrector applies as no correction. Outbound words
+are typed, packets are never interleaved, and an abort ends a table with an ABORTED status word. The RESET, DONE and ABORTED
+words share one slot, whose fields are taken at the event; the decoder holds a run while the slot is full, so no word is
+lost. A status command's fields are taken when the decoder executes it, as a read's value is. The end of the last table
+keeps the packet boundary closed until DONE is owed, so a waiting reply cannot pass the DONE word.
 
 Packets and sequencer
 ~~~~~~~~~~~~~~~~~~~~~
--- a/rtl/fit_solver.sv
+++ b/rtl/fit_solver.sv
@@ -15,6 +15,7 @@
   input  logic [3:0]                            bin_nonempty,
   input  logic                                  pass_commit,
   output logic                                  pass_consumed,
+  output logic                                  busy,
   input  logic [INTERP_LANES-1:0][1:0][23:0]    lane_sum_e,
   input  logic [INTERP_LANES-1:0][1:0][31:0]    lane_sum_xe,
   output logic                                  fit_valid,
@@ -357,6 +358,10 @@
   end
 
   // SEQUENCE
+  // Busy until every slice of the run is taken or skipped and the last pass is
+  // reported consumed, so the run ends, and the clock stops, only after that.
+  assign busy = state != ST_IDLE || pass_consumed;
+
   always_ff @(posedge clk) begin
     if (rst || cal_flush) begin
       state <= ST_IDLE;
--- a/rtl/interleave_cal.sv
+++ b/rtl/interleave_cal.sv
@@ -153,6 +153,9 @@
   logic                       req_is_status;
   logic [7:0]                 req_addr;
   logic [31:0]                req_data;
+  logic [15:0]                req_run_count;
+  logic                       status_owed;
+  logic                       system_waiting;
 
   logic                       clr_en;
   logic [WORD_ADDR_WIDTH-1:0] clr_addr;
@@ -169,9 +172,11 @@
   logic                       lanes_busy;
   logic                       pass_commit;
   logic                       pass_consumed;
+  logic                       fit_busy;
   logic                       table_done;
   logic                       cal_active;
   logic                       run_done;
+  logic                       done_owed;
   logic                       cal_flush;
 
   logic [SLICES-1:0][CODE_WIDTH-1:0] tap_code;
@@ -185,6 +190,7 @@
     .fifo_pop      (command_pop),
     .state         (state),
     .run_count     (run_count),
+    .status_owed   (status_owed),
     .run_start     (run_start),
     .run_abort     (run_abort),
     .sat_flags     (sat_flags),
@@ -197,9 +203,13 @@
     .req_ready     (req_ready),
     .req_is_status (req_is_status),
     .req_addr      (req_addr),
-    .req_data      (req_data)
+    .req_data      (req_data),
+    .req_run_count (req_run_count)
   );
 
+  // A RESET, DONE or ABORTED word is owed from its event until the formatter writes it.
+  assign status_owed = system_waiting | run_done | cal_flush;
+
   sequencer #(
     .INTERP_LANES (INTERP_LANES)
   ) u_seq (
@@ -227,9 +237,11 @@
     .lanes_busy     (lanes_busy),
     .pass_commit    (pass_commit),
     .pass_consumed  (pass_consumed),
+    .fit_busy       (fit_busy),
     .table_done     (table_done),
     .cal_active     (cal_active),
     .run_done       (run_done),
+    .done_owed      (done_owed),
     .cal_flush      (cal_flush)
   );
 
@@ -401,8 +413,9 @@
 
   // The formatter also works outside a run, for the reset, done and abort
   // status words and for replies. The gate stays open until such a word has
-  // been written, and for the cycle after any write, so the formatter's
-  // write enable is never left high behind a closed gate.
+  // been written, and for the cycle after any write. A run ends only once the
+  // solver is idle, so no pulse that the free-running logic counts (a write,
+  // pass_consumed, table_done) is left high behind a closed gate.
   always_ff @(posedge clk_smp_root) begin
     if (rst_smp || run_done || cal_flush) begin
       status_waiting <= 1'b1;
@@ -425,6 +438,9 @@
   a_fit_clock_idle: assert property (@(posedge clk_fit) disable iff (rst_smp !== 1'b0 || scan_en !== 1'b0)
     cal_active || run_done || status_waiting || req_valid || out_wr_en);
 
+  a_fit_pulses_clocked: assert property (@(posedge clk_smp_root) disable iff (rst_smp !== 1'b0)
+    (pass_consumed || table_done || out_wr_en) |-> fit_clock_on);
+
   fit_solver #(
     .INTERP_LANES (INTERP_LANES)
   ) u_fit (
@@ -439,6 +455,7 @@
     .bin_nonempty  (bin_nonempty),
     .pass_commit   (pass_commit),
     .pass_consumed (pass_consumed),
+    .busy          (fit_busy),
     .lane_sum_e    (lane_sum_e),
     .lane_sum_xe   (lane_sum_xe),
     .fit_valid     (fit_valid),
@@ -456,6 +473,7 @@
     .rst           (rst_smp),
     .cal_flush     (cal_flush),
     .run_done      (run_done),
+    .done_owed     (done_owed),
     .status_state  (state),
     .sat_flags     (sat_flags),
     .drop_count    (drop_count),
@@ -465,6 +483,7 @@
     .req_is_status (req_is_status),
     .req_addr      (req_addr),
     .req_data      (req_data),
+    .req_run_count (req_run_count),
     .fit_valid     (fit_valid),
     .fit_ready     (fit_ready),
     .fit_slice     (fit_slice),
@@ -478,7 +497,8 @@
     .wr_en         (out_wr_en),
     .wr_data       (out_wr_data),
     .wr_free       (out_wr_free),
-    .table_done    (table_done)
+    .table_done    (table_done),
+    .system_waiting (system_waiting)
   );
 
   // OUTBOUND LINK
--- a/rtl/packet_decoder.sv
+++ b/rtl/packet_decoder.sv
@@ -13,6 +13,7 @@
   // SEQUENCER
   input  logic [1:0]  state,
   input  logic [15:0] run_count,
+  input  logic        status_owed,    // a RESET, DONE or ABORTED word not yet written
   output logic        run_start,
   output logic        run_abort,
 
@@ -31,7 +32,8 @@
   input  logic        req_ready,
   output logic        req_is_status,
   output logic [7:0]  req_addr,
-  output logic [31:0] req_data
+  output logic [31:0] req_data,
+  output logic [15:0] req_run_count
 );
 
   logic        command_valid;
@@ -43,17 +45,22 @@
   logic        wants_slot;
   logic        slot_free;
   logic        execute;
+  logic        run_held;
   logic        write_hit;
   logic        dropped;
   logic        drop_clear;
   logic [31:0] read_value;
+  logic [31:0] status_value;
 
   // COMMAND REGISTER
   // The FIFO head is registered before decoding, so the crossing's read mux
   // and the decode sit in separate cycles.
   assign slot_free = ~req_valid | req_ready;
   assign wants_slot = (command_opcode == OP_READ) | (command_opcode == OP_STATUS);
-  assign execute = command_valid & (slot_free | ~wants_slot);
+  // A run waits while the word that ends the reset or the previous run is owed,
+  // so the formatter's one status slot is never overwritten.
+  assign run_held = (command_opcode == OP_RUN) & is_idle & status_owed;
+  assign execute = command_valid & (slot_free | ~wants_slot) & ~run_held;
   assign fifo_pop = fifo_valid & (~command_valid | execute);
 
   always_ff @(posedge clk) begin
@@ -126,12 +133,14 @@
   end
 
   // READ VALUE
+  assign status_value = {8'd0, drop_count, sat_flags, 2'd0, state};
+
   always_comb begin
     case (command_address)
       ADDR_SLICE_MASK: read_value = {20'd0, slice_mask};
       ADDR_SAMPLE_COUNT: read_value = sample_count;
       ADDR_FIT_WINDOW: read_value = {16'd0, window_hi, window_lo};
-      ADDR_STATUS: read_value = {8'd0, drop_count, sat_flags, 2'd0, state};
+      ADDR_STATUS: read_value = status_value;
       ADDR_RUN_COUNT: read_value = {16'd0, run_count};
       default: read_value = 32'd0;
     endcase
@@ -152,7 +161,8 @@
     if (execute & wants_slot) begin
       req_is_status <= (command_opcode == OP_STATUS);
       req_addr <= command_address;
-      req_data <= read_value;
+      req_data <= (command_opcode == OP_STATUS) ? status_value : read_value;
+      req_run_count <= run_count;
     end
   end
 
--- a/rtl/sequencer.sv
+++ b/rtl/sequencer.sv
@@ -36,9 +36,11 @@
   input  logic                       lanes_busy,
   output logic                       pass_commit,
   input  logic                       pass_consumed,
+  input  logic                       fit_busy,
   input  logic                       table_done,
   output logic                       cal_active,       // calibration units clocked
   output logic                       run_done,
+  output logic                       done_owed,        // DONE due and not yet raised, or raised
   output logic                       cal_flush
 );
 
@@ -230,7 +232,7 @@
               end
 
               default: begin
-                if (tables_complete) begin
+                if (tables_complete && !fit_busy) begin
                   state <= STATE_IDLE;
                   run_done <= 1'b1;
                   run_count <= run_count + 16'd1;
@@ -284,4 +286,9 @@
 
   assign cal_active = (state == STATE_CALIBRATE) | cal_flush;
 
+  // From the end of the last table to the cycle that raises DONE, so that no
+  // waiting reply takes the boundary ahead of the DONE word.
+  assign done_owed = ((state == STATE_CALIBRATE) & (phase == PHASE_TABLES)
+                      & (tables_complete | (table_done & (tables_done + 4'd1 == unmasked_count)))) | run_done;
+
 endmodule
--- a/rtl/table_formatter.sv
+++ b/rtl/table_formatter.sv
@@ -8,6 +8,7 @@
   input  logic                 rst,
   input  logic                 cal_flush,
   input  logic                 run_done,
+  input  logic                 done_owed,
   input  logic [1:0]           status_state,
   input  logic [11:0]          sat_flags,
   input  logic [7:0]           drop_count,
@@ -17,6 +18,7 @@
   input  logic                 req_is_status,
   input  logic [7:0]           req_addr,
   input  logic [31:0]          req_data,
+  input  logic [15:0]          req_run_count,
   input  logic                 fit_valid,
   output logic                 fit_ready,
   input  logic [3:0]           fit_slice,
@@ -30,30 +32,43 @@
   output logic                 wr_en,
   output logic [63:0]          wr_data,
   input  logic [FREE_BITS-1:0] wr_free,
-  output logic                 table_done
+  output logic                 table_done,
+  output logic                 system_waiting
 );
 
   // SYSTEM STATUS SLOT
-  // A later cause replaces one still waiting, and the fields are read when the word is sent.
-  logic       system_pending;
-  logic [3:0] system_cause;
-  logic       issue_system;
+  // The fields are taken at the event: the end of the reset, the abort, or the end
+  // of the run. The decoder holds a run while a word waits, so none is overwritten.
+  logic        system_pending;
+  logic [3:0]  system_cause;
+  logic [37:0] system_fields;
+  logic [37:0] live_fields;
+  logic        issue_system;
+
+  assign live_fields = {status_state, sat_flags, drop_count, run_count};
+  assign system_waiting = system_pending;
 
   always_ff @(posedge clk) begin
     if (rst) begin
       system_pending <= 1'b1;
       system_cause <= CAUSE_RESET;
+      system_fields <= '0;
     end else if (cal_flush) begin
       system_pending <= 1'b1;
       system_cause <= CAUSE_ABORTED;
+      system_fields <= live_fields;
     end else if (run_done) begin
       system_pending <= 1'b1;
       system_cause <= CAUSE_DONE;
+      system_fields <= live_fields;
     end else if (issue_system) begin
       system_pending <= 1'b0;
     end
   end
 
+  a_status_kept: assert property (@(posedge clk) disable iff (rst !== 1'b0)
+    (cal_flush || run_done) |-> !system_pending);
+
   // CREDITS
   // A word holds a credit from its issue until the cycle after its push, since the free count may lag a write by a cycle.
   logic [3:0] words_pending;
@@ -93,7 +108,8 @@
   logic       boundary_open;
 
   assign pipeline_empty = !in_table && !fmt_rd_en && read_flight == 3'd0 && !residual_valid;
-  assign boundary_open = pipeline_empty && credit && !cal_flush;
+  // The last table's end keeps the boundary closed until the DONE word is owed.
+  assign boundary_open = pipeline_empty && credit && !cal_flush && !done_owed;
   assign issue_system = boundary_open && system_pending;
   assign req_ready = boundary_open && !system_pending;
   assign issue_reply = req_ready && req_valid;
@@ -199,13 +215,18 @@
   end
 
   // OUTPUT WORD
-  logic [63:0] status_word;
+  logic [63:0] system_word;
+  logic [63:0] requested_word;
   logic [63:0] reply_word;
   logic [63:0] header_word;
   logic [7:0]  header_flags;
   logic [15:0] sat_wide;
 
-  assign status_word = {TYPE_STATUS, 4'd0, 2'd0, status_state, sat_flags, drop_count, run_count, 16'd0};
+  // The decoder takes a status command's fields when it executes it, in the
+  // STATUS register's layout.
+  assign system_word = {TYPE_STATUS, system_cause, 2'd0, system_fields, 16'd0};
+  assign requested_word = {TYPE_STATUS, CAUSE_REQUESTED, 2'd0, req_data[1:0], req_data[15:4], req_data[23:16],
+    req_run_count, 16'd0};
   assign reply_word = {TYPE_REPLY, req_addr, 20'd0, req_data};
   assign sat_wide = {4'd0, sat_flags};
   assign header_flags = fit_flags | {7'd0, sat_wide[fit_slice]};
@@ -223,9 +244,9 @@
     if (residual_valid) begin
       wr_data <= {TYPE_RESIDUAL, residual[3], residual[2], residual[1], residual[0]};
     end else if (issue_system) begin
-      wr_data <= status_word | {4'd0, system_cause, 56'd0};
+      wr_data <= system_word;
     end else if (issue_reply && req_is_status) begin
-      wr_data <= status_word | {4'd0, CAUSE_REQUESTED, 56'd0};
+      wr_data <= requested_word;
     end else if (issue_reply) begin
       wr_data <= reply_word;
     end else if (issue_header) begin
--- a/tb/cal_bench_if.sv
+++ b/tb/cal_bench_if.sv
@@ -150,6 +150,7 @@
   // A pulse request holds out_ready high for exactly one edge, then low.
   int ready_mode = READY_HIGH;
   bit ready_pulse = 1'b0;
+  int ready_phase = 0;
 
   always @(posedge clk_fab) begin
     if (ready_pulse) begin
@@ -160,6 +161,10 @@
       READY_HIGH: out_ready <= 1'b1;
       READY_TOGGLE: out_ready <= ~out_ready;
       READY_RANDOM: out_ready <= random_below(8) < 5;
+      READY_ONE_IN_FOUR: begin
+        out_ready <= ready_phase == 0;
+        ready_phase = (ready_phase + 1) % 4;
+      end
       default: out_ready <= 1'b0;
     endcase
   end
@@ -176,4 +181,10 @@
   int reset_closures = 0;
   longint table_end_cycle = 0;
 
+  // OUTBOUND ORDER
+  // While log_outbound is set, the checker also appends every word taken,
+  // of any type, so a test can check the order across types.
+  bit log_outbound = 1'b0;
+  logic [63:0] outbound_log[$];
+
 endinterface
--- a/tb/cal_bench_pkg.sv
+++ b/tb/cal_bench_pkg.sv
@@ -28,6 +28,13 @@
   localparam int FIRST_RUN = 1;
   localparam int FIRST_CLEAR = 2;
 
+  // STATUS WORD TESTS
+  // A run on LONG_SAMPLE_COUNT stays in accumulate while the tap is idle.
+  localparam logic [31:0] LONG_SAMPLE_COUNT = 32'hFFFF_FFF0;
+  localparam logic [31:0] TEST_WINDOW = 32'h0000_FE00;
+
+  typedef string name_queue_t[$];
+
   // The test procedures are class methods so that the simulator builds each
   // once; tasks of the top module would be expanded at every call site.
   class calibration_test;
@@ -186,7 +193,9 @@
     endtask
 
     // Takes the REQUESTED status words that background traffic left behind.
-    task drain_requested();
+    // Such a word executed in calibrate may leave after the run's DONE, and
+    // then carries calibrate_runs.
+    task drain_requested(int calibrate_runs = -1);
       fab_cycles(200);
       while (bench.status_words.size() > 0) begin
         logic [63:0] word;
@@ -194,13 +203,17 @@
         if (status_cause(word) != CAUSE_REQUESTED) begin
           fail($sformatf("status %016h where only REQUESTED words were left", word));
         end
-        check_requested(word);
+        check_requested(word, calibrate_runs);
       end
     endtask
 
-    function void check_requested(logic [63:0] word);
-      if (status_drops(word) != 8'(expected_drops) || status_runs(word) != 16'(expected_runs)) begin
-        fail($sformatf("REQUESTED status %016h, expected drops %0d runs %0d", word, expected_drops, expected_runs));
+    // A REQUESTED word carries the fields as they stood when its command was
+    // executed, however late it leaves.
+    function void check_requested(logic [63:0] word, int calibrate_runs = -1);
+      int runs;
+      runs = calibrate_runs >= 0 && status_state(word) == STATE_CALIBRATE ? calibrate_runs : expected_runs;
+      if (status_drops(word) != 8'(expected_drops) || status_runs(word) != 16'(runs)) begin
+        fail($sformatf("REQUESTED status %016h, expected drops %0d runs %0d", word, expected_drops, runs));
       end
       if ((status_state(word) == STATE_IDLE || status_state(word) == STATE_CALIBRATE)
           && status_saturation(word) !== expected_saturation) begin
@@ -842,7 +855,7 @@
         calibrate("reads during tables", 12'h000, 800, 32'h0000_FF00, 1'b0, 1'b1);
         reads_during_tables(25, events);
       join
-      drain_requested();
+      drain_requested(expected_runs - 1);
       expect_status_register(STATE_IDLE);
       expect_quiet("reads during tables");
       bench.ready_mode = READY_HIGH;
@@ -1818,8 +1831,570 @@
       calibrate("after captures", 12'h000, 400, 32'h0000_FF00);
     endtask
 
-    task run(string test_name);
+    // OUTBOUND ORDER
+    task log_start();
+      bench.outbound_log.delete();
+      bench.log_outbound = 1'b1;
+    endtask
+
+    // The status and reply words of the log are checked from the log alone.
+    task log_stop();
+      bench.log_outbound = 1'b0;
+      bench.outbound_log.delete();
+      bench.status_words.delete();
+      bench.reply_words.delete();
+    endtask
+
+    function string word_text(logic [63:0] word);
+      case (word_type(word))
+        TYPE_HEADER: return $sformatf("header %016h", word);
+        TYPE_RESIDUALS: return $sformatf("residual word %016h", word);
+        TYPE_STATUS: return $sformatf("%s status %016h", cause_name(status_cause(word)), word);
+        TYPE_REPLY: return $sformatf("reply %016h", word);
+        default: return $sformatf("word %016h", word);
+      endcase
+    endfunction
+
+    // Lists the log, with each run of equal words or of residual words on one line.
+    function void show_log(string name);
+      int first;
+      $display("%s: %0d outbound words in order", name, bench.outbound_log.size());
+      first = 0;
+      for (int i = 1; i <= bench.outbound_log.size(); i++) begin
+        if (i == bench.outbound_log.size() || (bench.outbound_log[i] !== bench.outbound_log[first]
+            && !(word_type(bench.outbound_log[i]) == TYPE_RESIDUALS
+                 && word_type(bench.outbound_log[first]) == TYPE_RESIDUALS))) begin
+          if (word_type(bench.outbound_log[first]) == TYPE_RESIDUALS) begin
+            $display("  %0d to %0d: residual words", first, i - 1);
+          end else if (i - first > 1) begin
+            $display("  %0d to %0d: %s", first, i - 1, word_text(bench.outbound_log[first]));
+          end else begin
+            $display("  %0d: %s", first, word_text(bench.outbound_log[first]));
+          end
+          first = i;
+        end
+      end
+    endfunction
+
+    // Waits for `count` words, then 200 cycles more in which no other may come.
+    task wait_logged(string name, int count, int limit);
+      int waited;
+      waited = 0;
+      while (bench.outbound_log.size() < count && waited < limit) begin
+        @(posedge bench.clk_fab);
+        waited++;
+      end
+      fab_cycles(200);
+      if (bench.outbound_log.size() != count) begin
+        fail($sformatf("%s: %0d outbound words taken, expected %0d", name, bench.outbound_log.size(), count));
+        show_log(name);
+      end
+    endtask
+
+    function logic [63:0] logged(int index);
+      if (index < bench.outbound_log.size()) begin
+        return bench.outbound_log[index];
+      end
+      return '0;
+    endfunction
+
+    function string logged_text(int index);
+      if (index < bench.outbound_log.size()) begin
+        return word_text(bench.outbound_log[index]);
+      end
+      return "missing";
+    endfunction
+
+    function void check_logged_reply(string name, int index, logic [7:0] address, logic [31:0] data);
       logic [63:0] word;
+      word = logged(index);
+      if (index >= bench.outbound_log.size() || word_type(word) != TYPE_REPLY || word[59:52] != address
+          || word[31:0] !== data) begin
+        fail($sformatf("%s: outbound word %0d is %s, expected the reply of address %02h with %08h", name, index,
+                       logged_text(index), address, data));
+      end
+    endfunction
+
+    // Slices whose received table differs from the expected one.
+    function string differing_slices(logic [63:0] expected[$]);
+      string slices;
+      slices = "";
+      for (int header = 0; header < expected.size(); header += TABLE_WORDS) begin
+        for (int i = header; i < header + TABLE_WORDS; i++) begin
+          if (i >= bench.table_words.size() || bench.table_words[i] !== expected[i]) begin
+            slices = $sformatf("%s %0d", slices, expected[header][59:56]);
+            break;
+          end
+        end
+      end
+      return slices;
+    endfunction
+
+    function string status_text(logic [3:0] cause, logic [3:0] state, int drops, int runs, logic [11:0] saturation);
+      return $sformatf("%s with state %0d saturation %03h drops %0d run count %0d", cause_name(cause), state,
+                       saturation, drops, 16'(runs));
+    endfunction
+
+    // Every status word carries the fields as they stand just after its event.
+    function void check_status_fields(string name, logic [63:0] word, logic [3:0] cause, logic [3:0] state,
+                                      int drops, int runs, logic [11:0] saturation);
+      if (word_type(word) != TYPE_STATUS || status_cause(word) != cause || status_state(word) != state
+          || status_drops(word) != 8'(drops) || status_runs(word) != 16'(runs)
+          || status_saturation(word) !== saturation) begin
+        fail($sformatf("%s: %s, expected %s", name, word_text(word), status_text(cause, state, drops, runs,
+                                                                                  saturation)));
+      end
+    endfunction
+
+    function void check_logged_status(string name, int index, logic [3:0] cause, logic [3:0] state, int drops,
+                                      int runs, logic [11:0] saturation);
+      if (index >= bench.outbound_log.size()) begin
+        fail($sformatf("%s: outbound word %0d is missing, expected %s", name, index,
+                       status_text(cause, state, drops, runs, saturation)));
+        return;
+      end
+      check_status_fields($sformatf("%s, outbound word %0d", name, index), logged(index), cause, state, drops, runs,
+                          saturation);
+    endfunction
+
+    // Sends the commands on consecutive beats of the inbound link.
+    task send_back_to_back(string name, logic [63:0] commands[$]);
+      int accepted;
+      int waited;
+      longint cycles[$];
+      wait_commands_sent(200);
+      accepted = bench.commands_accepted;
+      foreach (commands[i]) begin
+        bench.command_queue.push_back(commands[i]);
+      end
+      waited = 0;
+      while (bench.commands_accepted < accepted + commands.size() && waited < 200) begin
+        @(negedge bench.clk_fab);
+        waited++;
+        if (bench.commands_accepted > accepted + cycles.size()) begin
+          cycles.push_back(bench.last_accept_cycle);
+        end
+      end
+      if (cycles.size() != commands.size()) begin
+        fail($sformatf("%s: %0d of %0d commands taken", name, cycles.size(), commands.size()));
+      end
+      for (int i = 1; i < cycles.size(); i++) begin
+        if (cycles[i] != cycles[i - 1] + 1) begin
+          fail($sformatf("%s: command %0d taken %0d clk_fab cycles after the one before", name, i,
+                         cycles[i] - cycles[i - 1]));
+        end
+      end
+    endtask
+
+    // With out_ready low, the replies of 17 reads fill the outbound side (16
+    // in its FIFO and one in the output register), and an 18th waits in the
+    // reply slot.
+    task hold_replies(int count);
+      bench.ready_mode = READY_LOW;
+      fab_cycles(4);
+      for (int i = 0; i < count; i++) begin
+        send(OPCODE_READ, ADDRESS_SAMPLE_COUNT, random32());
+      end
+      wait_commands_sent(400);
+      fab_cycles(100);
+    endtask
+
+    // A run that stays in accumulate, since no tap cycle is valid.
+    task start_long_run(string name);
+      configure(12'h000, LONG_SAMPLE_COUNT, TEST_WINDOW);
+      expect_quiet({name, " before run"});
+      clear_model();
+      expected_saturation = '0;
+      send(OPCODE_RUN, 8'h00, random32());
+      wait_commands_sent(200);
+      wait_state(STATE_ACCUMULATE);
+    endtask
+
+    task expect_idle(string name);
+      expect_status_register(STATE_IDLE);
+      expect_register(ADDRESS_RUN_COUNT, 32'(expected_runs & 16'hFFFF));
+      expect_quiet(name);
+      bench.tables_cut = 0;
+    endtask
+
+    task expect_idle_after(string name);
+      expect_idle(name);
+      $display("%0.0f ns: %s done", $realtime, name);
+    endtask
+
+    // MASKED LAST PASS
+    // A run whose last pass has every slice masked, then a full run on a slow
+    // outbound link, without a reset between them. No read or status command
+    // goes between the two runs, since its reply would clock the fit solver
+    // while the block is idle.
+    task masked_last_pass(string name, logic [11:0] first_mask, int pattern, int low_cycles);
+      logic [63:0] expected[$];
+      logic [63:0] word;
+      int events;
+      int waited;
+
+      stimulus.delete();
+      add_random(100, 0);
+      configure(first_mask, 100, TEST_WINDOW);
+      expect_quiet({name, ", before the first run"});
+      start_run(first_mask, 100);
+      expected = expected_tables(histogram, first_mask, TEST_WINDOW, LANES);
+      expected_saturation = saturation_flags(histogram, first_mask);
+      wait_status(CAUSE_DONE, word, 20000);
+      expected_runs++;
+      check_status_fields({name, ", first DONE"}, word, CAUSE_DONE, STATE_IDLE, expected_drops, expected_runs,
+                          expected_saturation);
+      compare_tables({name, ", first run"}, expected, 1'b0);
+      wait_tap_idle();
+
+      stimulus.delete();
+      add_random(500, 0);
+      send(OPCODE_WRITE, ADDRESS_SLICE_MASK, 32'h0);
+      send(OPCODE_WRITE, ADDRESS_SAMPLE_COUNT, 32'd500);
+      events = bench.last_sample_events;
+      start_run(12'h000, 500);
+      expected = expected_tables(histogram, 12'h000, TEST_WINDOW, LANES);
+      expected_saturation = saturation_flags(histogram, 12'h000);
+      wait_last_sample(events);
+      if (low_cycles > 0) begin
+        bench.ready_mode = READY_LOW;
+        fab_cycles(low_cycles);
+      end
+      bench.ready_mode = pattern;
+
+      waited = 0;
+      while (bench.status_words.size() == 0 && waited < 12000) begin
+        @(posedge bench.clk_fab);
+        waited++;
+      end
+      bench.ready_mode = READY_HIGH;
+      if (bench.status_words.size() == 0) begin
+        fail($sformatf("%s: no DONE %0d clk_fab cycles after the last sample, %0d of %0d table words taken", name,
+                       low_cycles + waited, bench.table_words.size(), expected.size()));
+        compare_tables({name, ", second run"}, expected, 1'b1);
+
+        // an abort ends the run so the next case starts from idle
+        send(OPCODE_ABORT, 8'h00, random32());
+        wait_status(CAUSE_ABORTED, word, 3000);
+        bench.table_words.delete();
+      end else begin
+        wait_status(CAUSE_DONE, word, 10);
+        expected_runs++;
+        check_status_fields({name, ", second DONE"}, word, CAUSE_DONE, STATE_IDLE, expected_drops, expected_runs,
+                            expected_saturation);
+        if (differing_slices(expected) != "") begin
+          $display("%s: tables of slices%s differ", name, differing_slices(expected));
+        end
+        compare_tables({name, ", second run"}, expected, 1'b0);
+        if (bench.tables_cut != 0) begin
+          fail($sformatf("%s: %0d tables cut", name, bench.tables_cut));
+        end
+      end
+      wait_tap_idle();
+      expect_register(ADDRESS_SLICE_MASK, 32'h0);
+      expect_register(ADDRESS_SAMPLE_COUNT, 32'd500);
+      expect_idle_after(name);
+    endtask
+
+    task test_masked_last_pass();
+      expect_idle("before masked last pass");
+      masked_last_pass("slices 3 7 11 masked, out_ready one in four", 12'h888, READY_ONE_IN_FOUR, 0);
+      masked_last_pass("slices 3 7 11 masked, out_ready low for 2500 cycles", 12'h888, READY_HIGH, 2500);
+      masked_last_pass("slices 3 7 11 masked, out_ready low for 1500 cycles", 12'h888, READY_HIGH, 1500);
+      masked_last_pass("every slice masked, out_ready one in four", 12'hFFF, READY_ONE_IN_FOUR, 0);
+      masked_last_pass("every slice masked, out_ready low for 1500 cycles", 12'hFFF, READY_HIGH, 1500);
+      masked_last_pass("slices 8 10 unmasked, out_ready one in four", 12'hAFF, READY_ONE_IN_FOUR, 0);
+      masked_last_pass("slices 8 10 unmasked, out_ready low for 2500 cycles", 12'hAFF, READY_HIGH, 2500);
+    endtask
+
+    // OWED STATUS WORDS
+    // A second DONE or ABORTED becomes due while the first still waits for a
+    // full outbound side. Both must leave, in order.
+    task test_status_owed();
+      string name;
+      logic [63:0] commands[$];
+
+      expect_idle("before owed status words");
+
+      // abort, run and abort on consecutive beats behind 17 held replies
+      name = "abort, run, abort behind held replies";
+      start_long_run(name);
+      log_start();
+      hold_replies(17);
+      commands = {command_word(OPCODE_ABORT, 8'h00, random32()), command_word(OPCODE_RUN, 8'h00, random32()),
+                  command_word(OPCODE_ABORT, 8'h00, random32())};
+      send_back_to_back(name, commands);
+      fab_cycles(300);
+      bench.ready_mode = READY_HIGH;
+      wait_logged(name, 19, 4000);
+      for (int i = 0; i < 17; i++) begin
+        check_logged_reply(name, i, ADDRESS_SAMPLE_COUNT, LONG_SAMPLE_COUNT);
+      end
+      check_logged_status(name, 17, CAUSE_ABORTED, STATE_IDLE, expected_drops, expected_runs, 12'h000);
+      check_logged_status(name, 18, CAUSE_ABORTED, STATE_IDLE, expected_drops, expected_runs, 12'h000);
+      log_stop();
+      expect_idle_after(name);
+
+      // two runs of no samples and no slice while the outbound side is full
+      name = "two runs behind held replies";
+      configure(12'hFFF, 32'h0, TEST_WINDOW);
+      expect_quiet({name, " before runs"});
+      log_start();
+      hold_replies(17);
+      expected_saturation = '0;
+      send(OPCODE_RUN, 8'h00, random32());
+      wait_commands_sent(100);
+      fab_cycles(2500);
+      send(OPCODE_RUN, 8'h00, random32());
+      wait_commands_sent(100);
+      fab_cycles(2500);
+      bench.ready_mode = READY_HIGH;
+      wait_logged(name, 19, 6000);
+      for (int i = 0; i < 17; i++) begin
+        check_logged_reply(name, i, ADDRESS_SAMPLE_COUNT, 32'h0);
+      end
+      check_logged_status(name, 17, CAUSE_DONE, STATE_IDLE, expected_drops, expected_runs + 1, 12'h000);
+      check_logged_status(name, 18, CAUSE_DONE, STATE_IDLE, expected_drops, expected_runs + 2, 12'h000);
+      expected_runs += 2;
+      log_stop();
+      expect_idle_after(name);
+    endtask
+
+    // STATUS FIELDS
+    // State, saturation flags, drop count and run count of a status word are
+    // those just after its event, however long the word waits.
+    task test_status_fields();
+      string name;
+      logic [63:0] commands[$];
+      int requested;
+
+      expect_idle("before status fields");
+
+      // A status command waits behind a held reply, and an abort behind it.
+      // Once out_ready is high the two status words may leave in either order.
+      name = "status command and abort behind held replies";
+      start_long_run(name);
+      log_start();
+      hold_replies(18);
+      send(OPCODE_STATUS, 8'h00, random32());
+      send(OPCODE_ABORT, 8'h00, random32());
+      wait_commands_sent(100);
+      fab_cycles(300);
+      bench.ready_mode = READY_HIGH;
+      wait_logged(name, 20, 3000);
+      for (int i = 0; i < 18; i++) begin
+        check_logged_reply(name, i, ADDRESS_SAMPLE_COUNT, LONG_SAMPLE_COUNT);
+      end
+      requested = status_cause(logged(18)) == CAUSE_REQUESTED ? 18 : 19;
+      check_logged_status(name, requested, CAUSE_REQUESTED, STATE_ACCUMULATE, expected_drops, expected_runs, 12'h000);
+      check_logged_status(name, 37 - requested, CAUSE_ABORTED, STATE_IDLE, expected_drops, expected_runs, 12'h000);
+      $display("%s: %s left first", name, requested == 18 ? "REQUESTED" : "ABORTED");
+      log_stop();
+      expect_idle_after(name);
+
+      // The same, but one out_ready pulse frees exactly one outbound entry, so
+      // the held reply leaves the slot, the status command takes it and its
+      // REQUESTED word then waits beside the abort's ABORTED word.
+      name = "status command and abort behind one freed entry";
+      start_long_run(name);
+      log_start();
+      hold_replies(18);
+      send(OPCODE_STATUS, 8'h00, random32());
+      send(OPCODE_ABORT, 8'h00, random32());
+      wait_commands_sent(100);
+      fab_cycles(100);
+      bench.ready_pulse = 1'b1;
+      fab_cycles(300);
+      bench.ready_mode = READY_HIGH;
+      wait_logged(name, 20, 3000);
+      for (int i = 0; i < 18; i++) begin
+        check_logged_reply(name, i, ADDRESS_SAMPLE_COUNT, LONG_SAMPLE_COUNT);
+      end
+      check_logged_status(name, 18, CAUSE_ABORTED, STATE_IDLE, expected_drops, expected_runs, 12'h000);
+      check_logged_status(name, 19, CAUSE_REQUESTED, STATE_ACCUMULATE, expected_drops, expected_runs, 12'h000);
+      log_stop();
+      expect_idle_after(name);
+
+      // abort, status and two dropped commands on consecutive beats
+      name = "abort, status and two drops";
+      start_long_run(name);
+      log_start();
+      commands = {command_word(OPCODE_ABORT, 8'h00, random32()), command_word(OPCODE_STATUS, 8'h00, random32()),
+                  command_word(4'h9, 8'h00, random32()), command_word(4'hA, 8'h00, random32())};
+      send_back_to_back(name, commands);
+      wait_logged(name, 2, 1000);
+      check_logged_status(name, 0, CAUSE_ABORTED, STATE_IDLE, expected_drops, expected_runs, 12'h000);
+      check_logged_status(name, 1, CAUSE_REQUESTED, STATE_IDLE, expected_drops, expected_runs, 12'h000);
+      drop_counted(2);
+      log_stop();
+      expect_idle_after(name);
+
+      // The same behind 17 held replies, so both status words wait while the
+      // two drops are counted.
+      name = "abort, status and two drops behind held replies";
+      start_long_run(name);
+      log_start();
+      hold_replies(17);
+      commands = {command_word(OPCODE_ABORT, 8'h00, random32()), command_word(OPCODE_STATUS, 8'h00, random32()),
+                  command_word(4'h9, 8'h00, random32()), command_word(4'hA, 8'h00, random32())};
+      send_back_to_back(name, commands);
+      fab_cycles(300);
+      bench.ready_mode = READY_HIGH;
+      wait_logged(name, 19, 3000);
+      for (int i = 0; i < 17; i++) begin
+        check_logged_reply(name, i, ADDRESS_SAMPLE_COUNT, LONG_SAMPLE_COUNT);
+      end
+      check_logged_status(name, 17, CAUSE_ABORTED, STATE_IDLE, expected_drops, expected_runs, 12'h000);
+      check_logged_status(name, 18, CAUSE_REQUESTED, STATE_IDLE, expected_drops, expected_runs, 12'h000);
+      drop_counted(2);
+      log_stop();
+      expect_idle_after(name);
+
+      // ABORTED held behind 17 replies while two dropped commands follow
+      name = "aborted behind held replies, then two drops";
+      start_long_run(name);
+      log_start();
+      hold_replies(17);
+      send(OPCODE_ABORT, 8'h00, random32());
+      send(4'hD, 8'h00, random32());
+      send(4'hE, 8'h00, random32());
+      wait_commands_sent(100);
+      fab_cycles(300);
+      bench.ready_mode = READY_HIGH;
+      wait_logged(name, 18, 3000);
+      for (int i = 0; i < 17; i++) begin
+        check_logged_reply(name, i, ADDRESS_SAMPLE_COUNT, LONG_SAMPLE_COUNT);
+      end
+      check_logged_status(name, 17, CAUSE_ABORTED, STATE_IDLE, expected_drops, expected_runs, 12'h000);
+      drop_counted(2);
+      log_stop();
+      expect_idle_after(name);
+
+      // DONE held behind 17 replies while two drops, a write and a run follow
+      name = "done behind held replies, then drops and a run";
+      configure(12'hFFF, 32'h0, TEST_WINDOW);
+      expect_quiet({name, " before run"});
+      log_start();
+      hold_replies(17);
+      expected_saturation = '0;
+      send(OPCODE_RUN, 8'h00, random32());
+      wait_commands_sent(100);
+      fab_cycles(2500);
+      send(4'hB, 8'h00, random32());
+      send(4'hC, 8'h00, random32());
+      send(OPCODE_WRITE, ADDRESS_SAMPLE_COUNT, LONG_SAMPLE_COUNT);
+      send(OPCODE_RUN, 8'h00, random32());
+      wait_commands_sent(100);
+      fab_cycles(300);
+      bench.ready_mode = READY_HIGH;
+      wait_logged(name, 18, 3000);
+      for (int i = 0; i < 17; i++) begin
+        check_logged_reply(name, i, ADDRESS_SAMPLE_COUNT, 32'h0);
+      end
+      check_logged_status(name, 17, CAUSE_DONE, STATE_IDLE, expected_drops, expected_runs + 1, 12'h000);
+      expected_runs++;
+      drop_counted(2);
+      log_stop();
+
+      // the second run then waits in accumulate until its abort
+      wait_state(STATE_ACCUMULATE);
+      expect_status_register(STATE_ACCUMULATE);
+      log_start();
+      send(OPCODE_ABORT, 8'h00, random32());
+      wait_logged(name, 1, 1000);
+      check_logged_status(name, 0, CAUSE_ABORTED, STATE_IDLE, expected_drops, expected_runs, 12'h000);
+      log_stop();
+      expect_register(ADDRESS_SAMPLE_COUNT, LONG_SAMPLE_COUNT);
+      expect_idle_after(name);
+    endtask
+
+    // DONE AGAINST A WAITING REPLY
+    // out_ready falls when the last table's header reaches the port, and a
+    // read or status command then waits in the reply slot through the rest of
+    // the table. DONE follows the last table, and the reply follows DONE.
+    task done_against_reply(string name, logic [3:0] opcode);
+      logic [63:0] expected[$];
+      int tables;
+      int tables_before;
+      int waited;
+
+      stimulus.delete();
+      add_random(500, 0);
+      configure(12'h000, 500, TEST_WINDOW);
+      expect_quiet({name, " before run"});
+      start_run(12'h000, 500);
+      expected = expected_tables(histogram, 12'h000, TEST_WINDOW, LANES);
+      expected_saturation = saturation_flags(histogram, 12'h000);
+      tables = expected.size() / TABLE_WORDS;
+      tables_before = bench.tables_complete;
+      log_start();
+
+      waited = 0;
+      while (!(bench.out_valid === 1'b1 && word_type(bench.out_data) == TYPE_HEADER
+               && bench.tables_complete - tables_before == tables - 1) && waited < 20000) begin
+        @(negedge bench.clk_fab);
+        waited++;
+      end
+      if (waited >= 20000) begin
+        fail($sformatf("%s: the header of the last table not offered in %0d clk_fab cycles", name, waited));
+      end
+      bench.ready_mode = READY_LOW;
+      fab_cycles(200);
+      send(opcode, ADDRESS_FIT_WINDOW, random32());
+      wait_commands_sent(100);
+      fab_cycles(300);
+      if (bench.tables_complete - tables_before != tables - 1 || bench.reply_words.size() != 0
+          || bench.status_words.size() != 0) begin
+        fail($sformatf("%s: the last table ended or another word left while out_ready was low", name));
+      end
+      bench.ready_mode = READY_HIGH;
+
+      wait_logged(name, expected.size() + 2, 3000);
+      expected_runs++;
+      check_logged_status(name, expected.size(), CAUSE_DONE, STATE_IDLE, expected_drops, expected_runs,
+                          expected_saturation);
+      if (opcode == OPCODE_READ) begin
+        check_logged_reply(name, expected.size() + 1, ADDRESS_FIT_WINDOW, TEST_WINDOW);
+      end else begin
+        check_logged_status(name, expected.size() + 1, CAUSE_REQUESTED, STATE_CALIBRATE, expected_drops,
+                            expected_runs - 1, expected_saturation);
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
+    task test_done_order();
+      expect_idle("before done order");
+      done_against_reply("read waiting through the last table", OPCODE_READ);
+      done_against_reply("status command waiting through the last table", OPCODE_STATUS);
+    endtask
+
+    // TEST LIST
+    // A run may name several tests, separated by commas, which then follow
+    // each other without a reset.
+    function name_queue_t split_names(string text);
+      name_queue_t names;
+      int start;
+      start = 0;
+      for (int i = 0; i <= text.len(); i++) begin
+        if (i == text.len() || text.getc(i) == ",") begin
+          if (i > start) begin
+            names.push_back(text.substr(start, i - 1));
+          end
+          start = i + 1;
+        end
+      end
+      return names;
+    endfunction
+
+    task run(string test_list);
+      logic [63:0] word;
+      name_queue_t names;
 
       // the top module releases the power-on reset
       wait_status(CAUSE_RESET, word, 300);
@@ -1827,6 +2402,13 @@
         fail($sformatf("power-on RESET status %016h has fields set", word));
       end
 
+      names = split_names(test_list);
+      foreach (names[i]) begin
+        run_one(names[i]);
+      end
+    endtask
+
+    task run_one(string test_name);
       case (test_name)
         "workload": test_workload();
         "patterns": test_patterns();
@@ -1840,6 +2422,10 @@
         "reset_fab": test_reset_domain(1);
         "reset_sweep": test_reset_sweep();
         "capture": test_capture();
+        "masked_last_pass": test_masked_last_pass();
+        "status_owed": test_status_owed();
+        "status_fields": test_status_fields();
+        "done_order": test_done_order();
         default: fail($sformatf("unknown test %s", test_name));
       endcase
     endtask
--- a/tb/cal_reference_pkg.sv
+++ b/tb/cal_reference_pkg.sv
@@ -38,6 +38,7 @@
   localparam int READY_TOGGLE = 1;
   localparam int READY_RANDOM = 2;
   localparam int READY_LOW = 3;
+  localparam int READY_ONE_IN_FOUR = 4;
 
   // SEQUENCER STATES
   localparam logic [3:0] STATE_IDLE = 4'd0;
--- a/tb/outbound_checker.sv
+++ b/tb/outbound_checker.sv
@@ -32,6 +32,10 @@
     logic [3:0] kind;
     kind = word_type(word);
 
+    if (bench.log_outbound) begin
+      bench.outbound_log.push_back(word);
+    end
+
     if (expect_reset_status) begin
       expect_reset_status = 1'b0;
       if (kind != TYPE_STATUS || status_cause(word) != CAUSE_RESET) begin
