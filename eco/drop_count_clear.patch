diff --git a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -69,7 +69,8 @@
 ====== ======== ==============================================================================================
 Opcode Command  Outcome
 ====== ======== ==============================================================================================
-0x1    write    In the idle state, to address 0x00 to 0x02: the register is written. Otherwise dropped.
+0x1    write    In the idle state, to address 0x00 to 0x02: the register is written. In the idle state, to
+                address 0x03: the drop count is cleared, whatever the data. Otherwise dropped.
 0x2    read     Always served: a reply word with the register's value when the read is executed, which for a
                 read that waits is when the reply slot frees. An unmapped address replies with data 0.
 0x3    run      In the idle state: a run starts. Otherwise dropped.
@@ -78,7 +79,8 @@
 other           Dropped.
 ====== ======== ==============================================================================================
 
-Every dropped command adds one to the drop count, which saturates at 255 and is cleared only by reset. Only one reply or
+Every dropped command adds one to the drop count, which saturates at 255. Reset clears it, and so does a write to STATUS
+in the idle state, which is not counted as a drop. Only one reply or
 requested status can wait for the outbound link at a time, so a read or status command that finds one waiting holds up the
 commands behind it, and the inbound link then stops through ``in_ready``. An abort that is queued behind such a command waits
 with it.
@@ -138,7 +140,8 @@
 0x04    RUN_COUNT     RO     0x00000000   [15:0] runs completed with DONE, wrapping
 ======= ============= ====== ============ ============================================================
 
-Unused bits read as 0 and writes to them are ignored. A write to a read-only or unmapped address is dropped. The states are
+Unused bits read as 0 and writes to them are ignored. A write to STATUS in idle clears the drop count and changes nothing
+else. Any other write to a read-only or unmapped address, and a write to STATUS outside idle, is dropped. The states are
 0 idle, 1 clear, 2 accumulate and 3 calibrate. Register writes are accepted only in idle, so a run always uses the values that
 stood when it started.
 
diff --git a/doc/specification.rst b/doc/specification.rst
index 07bdbf5..caf04fb 100644
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -259,8 +259,9 @@ the programmed number of valid tap cycles, then calibrates. After the last read
 for the settle length of six cycles (``SETTLE_CYCLES``), and then until no lane is busy, before it commits the pass to the
 fit solver. A lane is busy from the start of its pass until the sums of its last code are stored, 28 cycles after the last
 read, so the lanes decide the commit and the settle length is a floor under it. Register writes and new runs are taken only
-in idle. Commands that meet a busy sequencer, unknown opcodes and writes to read-only addresses are dropped and counted. The
-outcome of every command in every state is in the interface note.
+in idle. Commands that meet a busy sequencer, unknown opcodes and writes to read-only addresses are dropped and counted,
+except a write to STATUS in idle, which clears the drop count. The outcome of every command in every state is in the
+interface note.
 
 Link FIFOs
 ~~~~~~~~~~
diff --git a/model/cal_model.py b/model/cal_model.py
index b5ce46b..fdb05b7 100644
--- a/model/cal_model.py
+++ b/model/cal_model.py
@@ -354,6 +354,32 @@ def config_words(config):
             write_word(REGISTER_FIT_WINDOW, config.fit_window)]
 
 
+# DROP COUNT
+DROP_COUNT_MAX = 255
+
+
+def command_dropped(state, opcode, address):
+    idle = state == STATE_IDLE
+    if opcode == OPCODE_WRITE:
+        return not (idle and address <= REGISTER_STATUS)
+    if opcode in (OPCODE_READ, OPCODE_STATUS):
+        return False
+    if opcode == OPCODE_RUN:
+        return not idle
+    if opcode == OPCODE_ABORT:
+        return idle
+    return True
+
+
+def next_drop_count(state, opcode, address, drop_count):
+    # A write to STATUS in idle clears the count whatever its data, and is not a drop.
+    if state == STATE_IDLE and opcode == OPCODE_WRITE and address == REGISTER_STATUS:
+        return 0
+    if command_dropped(state, opcode, address):
+        return min(drop_count + 1, DROP_COUNT_MAX)
+    return drop_count
+
+
 # CALIBRATION
 def table_order(lanes, slice_mask):
     if lanes not in (2, 3, 4) or SLICES % lanes:
diff --git a/model/test_cal_model.py b/model/test_cal_model.py
index 77e080b..862fd10 100644
--- a/model/test_cal_model.py
+++ b/model/test_cal_model.py
@@ -290,6 +290,72 @@ def test_inbound_words():
         0x1000000000000003, 0x1010000000000007, 0x1020000000001020]
 
 
+# DROP COUNT
+BUSY_STATES = (cm.STATE_CLEAR, cm.STATE_ACCUMULATE, cm.STATE_CALIBRATE)
+UNKNOWN_OPCODES = (0x0, 0x6, 0x9, 0xF)
+
+
+def test_idle_status_write_clears():
+    for count in (0, 1, 7, 254, 255):
+        assert cm.next_drop_count(cm.STATE_IDLE, cm.OPCODE_WRITE, cm.REGISTER_STATUS, count) == 0
+    assert not cm.command_dropped(cm.STATE_IDLE, cm.OPCODE_WRITE, cm.REGISTER_STATUS)
+
+
+def test_status_write_outside_idle_is_counted():
+    for state in BUSY_STATES:
+        assert cm.command_dropped(state, cm.OPCODE_WRITE, cm.REGISTER_STATUS)
+        assert cm.next_drop_count(state, cm.OPCODE_WRITE, cm.REGISTER_STATUS, 0) == 1
+        assert cm.next_drop_count(state, cm.OPCODE_WRITE, cm.REGISTER_STATUS, 7) == 8
+        assert cm.next_drop_count(state, cm.OPCODE_WRITE, cm.REGISTER_STATUS, 255) == 255
+
+
+def test_drop_count_saturates():
+    assert cm.next_drop_count(cm.STATE_IDLE, 0x7, 0x00, 254) == 255
+    assert cm.next_drop_count(cm.STATE_IDLE, 0x7, 0x00, 255) == 255
+    assert cm.next_drop_count(cm.STATE_ACCUMULATE, cm.OPCODE_RUN, 0x00, 255) == 255
+
+
+def test_other_writes_unchanged():
+    for address in (cm.REGISTER_SLICE_MASK, cm.REGISTER_SAMPLE_COUNT, cm.REGISTER_FIT_WINDOW):
+        assert cm.next_drop_count(cm.STATE_IDLE, cm.OPCODE_WRITE, address, 7) == 7
+        for state in BUSY_STATES:
+            assert cm.next_drop_count(state, cm.OPCODE_WRITE, address, 7) == 8
+    for address in (cm.REGISTER_RUN_COUNT, 0x05, 0x7F, 0xFF):
+        assert cm.next_drop_count(cm.STATE_IDLE, cm.OPCODE_WRITE, address, 7) == 8
+        assert cm.next_drop_count(cm.STATE_CALIBRATE, cm.OPCODE_WRITE, address, 7) == 8
+
+
+def test_other_opcodes_at_status_address():
+    for state in (cm.STATE_IDLE,) + BUSY_STATES:
+        assert cm.next_drop_count(state, cm.OPCODE_READ, cm.REGISTER_STATUS, 7) == 7
+        assert cm.next_drop_count(state, cm.OPCODE_STATUS, cm.REGISTER_STATUS, 7) == 7
+        for opcode in UNKNOWN_OPCODES:
+            assert cm.next_drop_count(state, opcode, cm.REGISTER_STATUS, 7) == 8
+    assert cm.next_drop_count(cm.STATE_IDLE, cm.OPCODE_RUN, cm.REGISTER_STATUS, 7) == 7
+    assert cm.next_drop_count(cm.STATE_IDLE, cm.OPCODE_ABORT, cm.REGISTER_STATUS, 7) == 8
+    for state in BUSY_STATES:
+        assert cm.next_drop_count(state, cm.OPCODE_RUN, cm.REGISTER_STATUS, 7) == 8
+        assert cm.next_drop_count(state, cm.OPCODE_ABORT, cm.REGISTER_STATUS, 7) == 7
+
+
+def test_drop_count_sequence():
+    commands = [(cm.STATE_IDLE, 0x9, 0x00)] * 300 + [
+        (cm.STATE_IDLE, cm.OPCODE_WRITE, cm.REGISTER_STATUS),
+        (cm.STATE_IDLE, 0xB, cm.REGISTER_STATUS),
+        (cm.STATE_IDLE, cm.OPCODE_RUN, 0x00),
+        (cm.STATE_CLEAR, cm.OPCODE_WRITE, cm.REGISTER_STATUS),
+        (cm.STATE_ACCUMULATE, cm.OPCODE_WRITE, cm.REGISTER_SAMPLE_COUNT),
+        (cm.STATE_CALIBRATE, cm.OPCODE_STATUS, 0x00),
+    ]
+    counts = []
+    count = 0
+    for state, opcode, address in commands:
+        count = cm.next_drop_count(state, opcode, address, count)
+        counts.append(count)
+    assert counts[254:256] == [255, 255]
+    assert counts[300:] == [0, 1, 1, 2, 3, 3]
+
+
 # TABLES
 def test_table_order():
     assert cm.table_order(4, 0) == [0, 3, 6, 9, 1, 4, 7, 10, 2, 5, 8, 11]
diff --git a/rtl/packet_decoder.sv b/rtl/packet_decoder.sv
index 1e13f2a..cbba948 100644
--- a/rtl/packet_decoder.sv
+++ b/rtl/packet_decoder.sv
@@ -45,6 +45,7 @@ module packet_decoder
   logic        execute;
   logic        write_hit;
   logic        dropped;
+  logic        drop_clear;
   logic [31:0] read_value;
 
   // COMMAND REGISTER
@@ -92,8 +93,12 @@ module packet_decoder
   end
 
   // DROP COUNT
+  // A write to STATUS in idle clears the count. It enters beside the reset,
+  // so the clear takes priority over the count of the same command.
+  assign drop_clear = execute & (command_opcode == OP_WRITE) & is_idle & (command_address == ADDR_STATUS);
+
   always_ff @(posedge clk) begin
-    if (rst) begin
+    if (rst | drop_clear) begin
       drop_count <= 8'd0;
     end else if (execute & dropped & (drop_count != 8'hFF)) begin
       drop_count <= drop_count + 8'd1;
diff --git a/tb/cal_bench_pkg.sv b/tb/cal_bench_pkg.sv
index e370015..6da288e 100644
--- a/tb/cal_bench_pkg.sv
+++ b/tb/cal_bench_pkg.sv
@@ -23,6 +23,11 @@ package cal_bench_pkg;
   localparam real LINK_EARLIEST_NS = 196.0;
   localparam real LINK_LATEST_NS = 197.0;
 
+  // FIRST ACCESS AFTER A RESET
+  localparam int FIRST_READ = 0;
+  localparam int FIRST_RUN = 1;
+  localparam int FIRST_CLEAR = 2;
+
   // The test procedures are class methods so that the simulator builds each
   // once; tasks of the top module would be expanded at every call site.
   class calibration_test;
@@ -73,6 +78,16 @@ package cal_bench_pkg;
       expected_drops = expected_drops + count > 255 ? 255 : expected_drops + count;
     endtask
 
+    task drop_cleared();
+      expected_drops = 0;
+    endtask
+
+    // A write to STATUS in idle clears the drop count whatever its data.
+    task clear_drop_count(logic [31:0] data);
+      send(OPCODE_WRITE, ADDRESS_STATUS, data);
+      drop_cleared();
+    endtask
+
     task wait_reply(logic [7:0] address, output logic [31:0] data, input int limit = 3000);
       int waited;
       logic [63:0] word;
@@ -106,14 +121,18 @@ package cal_bench_pkg;
       end
     endtask
 
-    task expect_status_register(logic [3:0] state);
-      logic [31:0] data;
-      read_register(ADDRESS_STATUS, data);
+    function void check_status_value(logic [31:0] data, logic [3:0] state);
       if (data[1:0] !== state[1:0] || data[15:4] !== expected_saturation || data[23:16] !== 8'(expected_drops)
           || data[3:2] !== 0 || data[31:24] !== 0) begin
         fail($sformatf("STATUS reads %08h, expected state %0d saturation %03h drops %0d", data, state,
                        expected_saturation, expected_drops));
       end
+    endfunction
+
+    task expect_status_register(logic [3:0] state);
+      logic [31:0] data;
+      read_register(ADDRESS_STATUS, data);
+      check_status_value(data, state);
     endtask
 
     // Waits for the next system or requested status, skipping the REQUESTED
@@ -718,6 +737,13 @@ package cal_bench_pkg;
       end
       expect_status_register(STATE_IDLE);
       expect_register(ADDRESS_RUN_COUNT, 32'(expected_runs));
+
+      // a clear leaves the saturation flags as they are
+      send(4'hE, ADDRESS_STATUS, 32'h0);
+      drop_counted(1);
+      expect_status_register(STATE_IDLE);
+      clear_drop_count(32'hFFFF_FFFF);
+      expect_status_register(STATE_IDLE);
       expect_quiet("saturation after run");
 
       // In every slice each bin of one word stops one short of saturation,
@@ -888,16 +914,78 @@ package cal_bench_pkg;
         fail($sformatf("read after write gives %08h", data));
       end
 
-      // writes to read-only and unmapped addresses are dropped
-      send(OPCODE_WRITE, ADDRESS_STATUS, 32'hFFFF_FFFF);
+      // writes to RUN_COUNT and unmapped addresses are dropped
       send(OPCODE_WRITE, ADDRESS_RUN_COUNT, 32'h0000_1234);
       send(OPCODE_WRITE, 8'h05, 32'h1);
+      send(OPCODE_WRITE, 8'h7F, 32'h0000_0003);
       send(OPCODE_WRITE, 8'hFF, 32'h1);
       drop_counted(4);
       expect_status_register(STATE_IDLE);
       expect_register(ADDRESS_RUN_COUNT, 32'(expected_runs));
       expect_register(8'h05, 32'h0);
 
+      // an abort in idle and unknown opcodes at the STATUS address are counted
+      send(OPCODE_ABORT, ADDRESS_STATUS, 32'h0);
+      send(4'h0, ADDRESS_STATUS, 32'hFFFF_FFFF);
+      send(4'hF, ADDRESS_STATUS, 32'hFFFF_FFFF);
+      drop_counted(3);
+      expect_status_register(STATE_IDLE);
+
+      // A STATUS write in idle clears the count of 7. The read and the status
+      // request right behind it must both see the cleared count.
+      clear_drop_count(32'hFFFF_FFFF);
+      send(OPCODE_READ, ADDRESS_STATUS, 32'h0);
+      send(OPCODE_STATUS, ADDRESS_STATUS, 32'h0);
+      wait_reply(ADDRESS_STATUS, data);
+      check_status_value(data, STATE_IDLE);
+      wait_status(CAUSE_REQUESTED, word, 500);
+      check_requested(word);
+      expect_register(ADDRESS_SLICE_MASK, 32'h0000_0A5A);
+      expect_register(ADDRESS_SAMPLE_COUNT, 32'h5A5A_A5A5);
+      expect_register(ADDRESS_FIT_WINDOW, 32'h0000_8001);
+      expect_register(ADDRESS_RUN_COUNT, 32'(expected_runs));
+
+      // a clear and a drop on consecutive link cycles, then a drop and a clear
+      send(4'h9, ADDRESS_SLICE_MASK, 32'h0);
+      send(4'hA, ADDRESS_SLICE_MASK, 32'h0);
+      drop_counted(2);
+      clear_drop_count(32'h0000_0000);
+      send(4'hB, ADDRESS_STATUS, 32'h0);
+      drop_counted(1);
+      expect_status_register(STATE_IDLE);
+      send(4'hC, ADDRESS_STATUS, 32'h0);
+      drop_counted(1);
+      clear_drop_count(32'h8000_0003);
+      expect_status_register(STATE_IDLE);
+
+      // The same with the commands held in the inbound FIFO behind 19 reads
+      // while out_ready is low, so the decoder takes them on consecutive
+      // clk_smp cycles once the replies leave.
+      send(4'h6, ADDRESS_SLICE_MASK, 32'h0);
+      drop_counted(1);
+      bench.ready_mode = READY_LOW;
+      for (int i = 0; i < 19; i++) begin
+        send(OPCODE_READ, ADDRESS_FIT_WINDOW, 32'h0);
+      end
+      send(4'h7, ADDRESS_SLICE_MASK, 32'h0);
+      drop_counted(1);
+      clear_drop_count(32'h0000_0055);
+      send(4'h8, ADDRESS_SLICE_MASK, 32'h0);
+      drop_counted(1);
+      send(OPCODE_READ, ADDRESS_STATUS, 32'h0);
+      wait_commands_sent(400);
+      fab_cycles(100);
+      bench.ready_mode = READY_HIGH;
+      for (int i = 0; i < 19; i++) begin
+        wait_reply(ADDRESS_FIT_WINDOW, data);
+        if (data !== 32'h0000_8001) begin
+          fail($sformatf("held reply %0d before a clear reads %08h", i, data));
+        end
+      end
+      wait_reply(ADDRESS_STATUS, data);
+      check_status_value(data, STATE_IDLE);
+      expect_quiet("clear behind held replies");
+
       // unknown opcodes and an abort in idle
       send(4'h0, ADDRESS_SLICE_MASK, 32'hFFF);
       for (int opcode = 6; opcode < 16; opcode++) begin
@@ -970,10 +1058,28 @@ package cal_bench_pkg;
         send(4'(6 + i % 10), 8'(i), 32'(i));
       end
       drop_counted(250);
+      if (expected_drops != 255) begin
+        fail($sformatf("the drop stimulus leaves the model's count at %0d, short of 255", expected_drops));
+      end
       expect_status_register(STATE_IDLE);
       send(OPCODE_STATUS, 8'h00, 32'h0);
       wait_status(CAUSE_REQUESTED, word, 500);
       check_requested(word);
+
+      // a clear from 255, then counting from 0
+      clear_drop_count(32'h00FF_0000);
+      send(OPCODE_STATUS, 8'h00, 32'h0);
+      wait_status(CAUSE_REQUESTED, word, 500);
+      check_requested(word);
+      expect_status_register(STATE_IDLE);
+      for (int i = 1; i <= 3; i++) begin
+        send(4'(6 + i), 8'(i), 32'hFFFF_FFFF);
+        drop_counted(1);
+        expect_status_register(STATE_IDLE);
+      end
+      send(OPCODE_STATUS, 8'h00, 32'h0);
+      wait_status(CAUSE_REQUESTED, word, 500);
+      check_requested(word);
       expect_quiet("drop count");
     endtask
 
@@ -1119,16 +1225,18 @@ package cal_bench_pkg;
                judged);
     endtask
 
-    // Write, run and unknown opcode are dropped while busy; read and status are served.
+    // Write, run and unknown opcode are dropped while busy, a write to STATUS
+    // among them, and read and status are served.
     task busy_burst(logic [3:0] state);
       logic [63:0] word;
       logic [31:0] data;
       send(OPCODE_WRITE, ADDRESS_SAMPLE_COUNT, 32'h0000_0007);
       send(OPCODE_RUN, 8'h00, 32'h0);
       send(4'hB, ADDRESS_SLICE_MASK, 32'h0);
+      send(OPCODE_WRITE, ADDRESS_STATUS, 32'hFFFF_FFFF);
       send(OPCODE_STATUS, 8'h00, 32'h0);
       send(OPCODE_READ, ADDRESS_SAMPLE_COUNT, 32'h0);
-      drop_counted(3);
+      drop_counted(4);
       wait_status(CAUSE_REQUESTED, word, 2000);
       check_requested(word);
       if (status_state(word) != state) begin
@@ -1393,7 +1501,7 @@ package cal_bench_pkg;
     // After the links close: forget the words of the old stream, offer the
     // first access so it is taken in the first cycle the link opens, and check
     // the RESET status and the reset values.
-    task recover_from_reset(string name, bit run_first = 1'b0);
+    task recover_from_reset(string name, int first_access = FIRST_READ);
       logic [63:0] word;
       logic [31:0] data;
       int closures;
@@ -1413,11 +1521,11 @@ package cal_bench_pkg;
       expected_saturation = '0;
       bench.ready_mode = READY_HIGH;
       @(posedge bench.clk_fab);
-      if (run_first) begin
-        send(OPCODE_RUN, 8'h00, 32'h0);
-      end else begin
-        send(OPCODE_READ, ADDRESS_SAMPLE_COUNT, 32'h0);
-      end
+      case (first_access)
+        FIRST_RUN: send(OPCODE_RUN, 8'h00, 32'h0);
+        FIRST_CLEAR: clear_drop_count(random32());
+        default: send(OPCODE_READ, ADDRESS_SAMPLE_COUNT, 32'h0);
+      endcase
       bench.first_access_name = name;
       bench.first_access_pending = 1'b1;
       wait (bench.rst_smp_n && bench.rst_fab_n);
@@ -1426,15 +1534,26 @@ package cal_bench_pkg;
       if (word[55:16] != 0) begin
         fail($sformatf("%s: RESET status %016h has fields set", name, word));
       end
-      if (run_first) begin
-        send(OPCODE_ABORT, 8'h00, 32'h0);
-        wait_status(CAUSE_ABORTED, word, 2000);
-      end else begin
-        wait_reply(ADDRESS_SAMPLE_COUNT, data, 200);
-        if (data !== RESET_SAMPLE_COUNT) begin
-          fail($sformatf("%s: first read after reset gives %08h", name, data));
+      case (first_access)
+        FIRST_RUN: begin
+          send(OPCODE_ABORT, 8'h00, 32'h0);
+          wait_status(CAUSE_ABORTED, word, 2000);
         end
-      end
+        FIRST_CLEAR: begin
+          // the clear is not counted, and the next drop counts from 0
+          expect_status_register(STATE_IDLE);
+          send(4'hD, ADDRESS_STATUS, 32'h0);
+          drop_counted(1);
+          expect_status_register(STATE_IDLE);
+          clear_drop_count(32'h0000_0000);
+        end
+        default: begin
+          wait_reply(ADDRESS_SAMPLE_COUNT, data, 200);
+          if (data !== RESET_SAMPLE_COUNT) begin
+            fail($sformatf("%s: first read after reset gives %08h", name, data));
+          end
+        end
+      endcase
       expect_register(ADDRESS_SLICE_MASK, RESET_SLICE_MASK);
       expect_register(ADDRESS_FIT_WINDOW, RESET_FIT_WINDOW);
       expect_register(ADDRESS_RUN_COUNT, 32'h0);
@@ -1536,7 +1655,18 @@ package cal_bench_pkg;
       wait_commands_sent(100);
       fork
         pulse_reset(which, MINIMUM_RESET_PS);
-        recover_from_reset("reset with a run as first access", 1'b1);
+        recover_from_reset("reset with a run as first access", FIRST_RUN);
+      join
+
+      // a STATUS write as the first access, after a reset from a count of 5
+      for (int i = 0; i < 5; i++) begin
+        send(4'(10 + i), ADDRESS_STATUS, 32'h0);
+      end
+      drop_counted(5);
+      expect_status_register(STATE_IDLE);
+      fork
+        pulse_reset(which, MINIMUM_RESET_PS);
+        recover_from_reset("reset with a STATUS write as first access", FIRST_CLEAR);
       join
       calibrate("after reset sequence", 12'h000, 300, 32'h0000_FF00);
     endtask
@@ -1580,7 +1710,7 @@ package cal_bench_pkg;
         smp_cycles(random_below(1800));
         fork
           pulse_reset(i % 3, MINIMUM_RESET_PS, random_below(4000));
-          recover_from_reset($sformatf("minimum reset %0d in a run", i));
+          recover_from_reset($sformatf("minimum reset %0d in a run", i), i % 2 == 1 ? FIRST_CLEAR : FIRST_READ);
         join
       end
 
