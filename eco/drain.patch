diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -1,24 +1,24 @@
 {
   "top": "wcb",
   "files": [
-    "rtl/wcb_clock_mux.sv",
-    "rtl/wcb_clock_gate.sv",
-    "rtl/wcb_sync.sv",
-    "rtl/wcb_reset_sync.sv",
-    "rtl/wcb_sram_64x64.sv",
-    "rtl/wcb_async_fifo.sv",
-    "rtl/wcb_ingress.sv",
-    "rtl/wcb_merge.sv",
-    "rtl/wcb_flush_select.sv",
-    "rtl/wcb_slots.sv",
-    "rtl/wcb_fence.sv",
-    "rtl/wcb_buffer_write.sv",
-    "rtl/wcb_regs.sv",
-    "rtl/wcb_egress_sched.sv",
-    "rtl/wcb_order.sv",
-    "rtl/wcb_buffer_read.sv",
-    "rtl/wcb_egress.sv",
-    "rtl/wcb.sv"
+    "build/drain/rtl/wcb_clock_mux.sv",
+    "build/drain/rtl/wcb_clock_gate.sv",
+    "build/drain/rtl/wcb_sync.sv",
+    "build/drain/rtl/wcb_reset_sync.sv",
+    "build/drain/rtl/wcb_sram_64x64.sv",
+    "build/drain/rtl/wcb_async_fifo.sv",
+    "build/drain/rtl/wcb_ingress.sv",
+    "build/drain/rtl/wcb_merge.sv",
+    "build/drain/rtl/wcb_flush_select.sv",
+    "build/drain/rtl/wcb_slots.sv",
+    "build/drain/rtl/wcb_fence.sv",
+    "build/drain/rtl/wcb_buffer_write.sv",
+    "build/drain/rtl/wcb_regs.sv",
+    "build/drain/rtl/wcb_egress_sched.sv",
+    "build/drain/rtl/wcb_order.sv",
+    "build/drain/rtl/wcb_buffer_read.sv",
+    "build/drain/rtl/wcb_egress.sv",
+    "build/drain/rtl/wcb.sv"
   ],
   "inc": [],
   "clocks": [
@@ -53,14 +53,14 @@
   "bench": {
     "top": "wcb_tb",
     "files": [
-      "tb/fakeregfile_64x64.sv",
-      "tb/wcb_tb_if.sv",
-      "tb/wcb_tb_pkg.sv",
-      "tb/wcb_tb_fabric.sv",
-      "tb/wcb_tb_ahb.sv",
-      "tb/wcb_tb_adapter.sv",
-      "tb/wcb_tb_tests.sv",
-      "tb/wcb_tb.sv"
+      "build/drain/tb/fakeregfile_64x64.sv",
+      "build/drain/tb/wcb_tb_if.sv",
+      "build/drain/tb/wcb_tb_pkg.sv",
+      "build/drain/tb/wcb_tb_fabric.sv",
+      "build/drain/tb/wcb_tb_ahb.sv",
+      "build/drain/tb/wcb_tb_adapter.sv",
+      "build/drain/tb/wcb_tb_tests.sv",
+      "build/drain/tb/wcb_tb.sv"
     ],
     "inc": [],
     "data": [
@@ -84,7 +84,7 @@
     ]
   },
   "spec": "doc/interface.rst",
-  "model": "model/wcb_model.py",
+  "model": "build/drain/model/wcb_model.py",
   "macros": [
     "fakeregfile_64x64"
   ],
diff -ruN a/model/README.rst b/model/README.rst
--- a/model/README.rst
+++ b/model/README.rst
@@ -26,6 +26,10 @@
 ``expire(count)``        Closes the oldest open lines, as timeouts do once the
                          fabric has gone quiet.
 ``evict()``              Closes the oldest open line and counts an eviction.
+``close_all()``          Closes every open line oldest first, as ``CTRL.DRAIN``
+                         does once no more writes come. Every line counts in
+                         LINES. A line counts in EVICTIONS only if more than
+                         ``open_limit`` lines are open at its pick.
 ``link_reset()``         Drops open and queued lines, zeroes sequence numbers and
                          counts, and gives error completions for unfinished fences.
 ``fab_reset()``          Drops open and queued lines and clears the map. The link
@@ -37,8 +41,8 @@
                          format.
 =======================  ============================================================
 
-The rules it follows are those of the port specification (*Write-combining
-stash bridge: ports*): matching on
+The rules it follows are those of the interface specification
+(*Write-combining stash bridge: interface specification*): matching on
 line, stream and epoch, the detach rule when a stream's resolved core changes,
 writes without byte enables, pure fences and fences with data, fence riding and
 markers, per-stream sequence numbers from 0, the outstanding count saturating
@@ -141,6 +145,11 @@
   one is picked.
 * More open lines than the table holds without eviction. Evictions and
   timeouts happen only through ``evict()`` and ``expire()``.
+* A write to a line that ``close_all()`` closed, in the same stream and
+  epoch. With DRAIN at 1 a line takes merges up to the cycle in which it
+  is picked, so whether such a write merges depends on timing. The model
+  holds no CTRL register, and the caller applies DRAIN by calling
+  ``close_all()``.
 
 For the same reason the generator keeps at most 24 lines open (the slot reserve
 must stay clear even with the flush queue full) and closes every line within
diff -ruN a/model/murphi/Makefile b/model/murphi/Makefile
--- a/model/murphi/Makefile
+++ b/model/murphi/Makefile
@@ -11,7 +11,7 @@
 # Each check is one model with some of its constants changed. The checks
 # marked fail run the model on a known fault and pass only when the
 # checker finds it.
-CHECKS := messages messages_stalls messages_writes3 messages_reset order_pipeline \
+CHECKS := messages messages_stalls messages_writes3 messages_reset messages_drain order_pipeline \
           messages_marker_first messages_return_room messages_no_timeout \
           messages_reset_keeps_pend messages_reset_no_loss \
           order_pipeline_no_forward order_pipeline_one_forward
@@ -39,18 +39,27 @@
 messages_writes3: SET = WRITES=3 PROGRESS=false
 messages_marker_first: SET = MARKER_WAITS=false
 messages_return_room: SET = RETURN_ROOM_COUNTS_GRANTED=false
+messages_drain: SET = TIMEOUTS=false DRAIN=true
 messages_no_timeout: SET = TIMEOUTS=false
 messages_reset_keeps_pend: SET += RESET_CLEARS_PEND=false
 messages_reset_no_loss: SET += RESET_MARKS_LOSS=false
 order_pipeline_no_forward: SET = FORWARD_SLOTS=0
 order_pipeline_one_forward: SET = FORWARD_SLOTS=1
 
-# one thread gives the shortest counterexample, and the same one each run
+# With the timeout on, a DRAIN pick is the same step as a timeout pick, the
+# oldest open entry, so DRAIN only doubles the states there. The base check
+# keeps it. Its rules are enabled in every state, which would hide a deadlock
+# from messages_writes3, and messages_no_timeout must fail for want of a
+# timeout, which DRAIN would cover.
+$(filter-out messages messages_drain,$(MESSAGES)): SET += DRAIN=false
+
+# One thread gives the shortest counterexample, and the same one each run.
+# The override keeps it so when THREADS is given on the command line.
 FAILS := messages_marker_first messages_return_room messages_no_timeout \
          messages_reset_keeps_pend messages_reset_no_loss \
          order_pipeline_no_forward order_pipeline_one_forward
 $(FAILS): EXPECT = fail
-$(FAILS): THREADS = 1
+$(FAILS): override THREADS = 1
 
 $(CHECKS):
 	@mkdir -p $(BUILD)
diff -ruN a/model/murphi/README.rst b/model/murphi/README.rst
--- a/model/murphi/README.rst
+++ b/model/murphi/README.rst
@@ -29,6 +29,12 @@
 completion FIFO. The fabric side takes slot returns and completions
 whenever they are there. A link reset can be added.
 
+``CTRL.DRAIN`` is the boolean ``drain``. It starts at 0, and two rules raise
+and lower it in any state, as software can. While it is 1, every open entry
+is a close candidate, exactly as while a reserve holds, so the selector still
+picks the oldest one. The link reset keeps it. The constant ``DRAIN`` set to
+false leaves the variable at 0 and disables both rules.
+
 Each write is named by its rank among the writes accepted and not yet
 stashed, and every byte of a slot holds the rank of the write that wrote it
 last. A reference log keeps those writes in order, with the number of older
@@ -52,7 +58,8 @@
   a stash from a free slot.
 * Progress: once the fabric stops sending, every accepted write is stashed
   and every fence completes from every reachable state, and no state other
-  than an empty bridge has nothing to do.
+  than an empty bridge has nothing to do. The property asks for a path to
+  the empty bridge, and DRAIN may be raised on that path.
 
 .. list-table:: Sizes
    :header-rows: 1
@@ -125,41 +132,46 @@
      - Time
    * - ``messages``
      -
-     - 190,156
-     - 645,218
-     - 16 s
+     - 381,056
+     - 1,678,656
+     - 33 s
    * - ``messages_stalls``
      - one pending fence, marker queue 1
      - 224,432
      - 772,628
-     - 20 s
+     - 19 s
    * - ``messages_writes3``
      - three writes, no progress check
      - 3,591,324
      - 12,394,255
-     - 81 s
+     - 76 s
    * - ``messages_reset``
      - link reset, one pending fence, one core
      - 2,035,340
      - 6,921,838
-     - 141 s
+     - 132 s
+   * - ``messages_drain``
+     - timeouts off, DRAIN on
+     - 381,056
+     - 1,615,416
+     - 29 s
    * - ``order_pipeline``
      -
      - 572,416
      - 4,289,536
-     - 6 s
+     - 4 s
    * - ``messages_marker_first`` (must fail)
      - markers with absolute priority
      - 18,442
      - 35,637
-     - 1 s
+     - 0 s
    * - ``messages_return_room`` (must fail)
      - return room without granted lines
      - 96,924
      - 264,499
      - 3 s
    * - ``messages_no_timeout`` (must fail)
-     - timeouts off
+     - timeouts off, DRAIN off
      - 843
      - 1,019
      - 0 s
@@ -185,8 +197,25 @@
      - 0 s
 
 Times include the liveness proof, which takes longer than the search in the
-runs with the progress check. The whole ``make model`` took 5 min 50 s,
-of which about 80 s went to building the twelve checkers.
+runs with the progress check. The whole ``make model`` took 6 min on
+two threads, of which about 60 s went to building the thirteen checkers.
+The must-fail checks run on one thread.
+
+Only ``messages`` and ``messages_drain`` have DRAIN. With the timeout on, a
+DRAIN pick is the same step as a timeout pick, the oldest open entry, so
+DRAIN about doubles the states and adds no order. The other message checks
+leave it out to keep their size, and ``messages_writes3`` also needs it out
+because its deadlock check is its only progress check. ``messages_drain``
+has a subset of the rules of ``messages`` and reaches the same 381,056
+states, so with the timeout off DRAIN reaches every state that the timeout
+does.
+
+``messages_drain`` shows that DRAIN alone empties the bridge when no line
+can time out. ``messages_no_timeout`` is the same model with DRAIN off, and
+it fails because a partial line is left open with nothing to close it. In
+``messages_drain`` the DRAIN rules are enabled in every state, so the
+deadlock check cannot fire, and progress rests on the liveness property
+alone.
 
 What the models leave out
 -------------------------
@@ -207,6 +236,8 @@
   to one fence to reach the stall.
 * The three-write run drops the progress check, and the reset run drops the
   core change, to stay within five minutes.
+* DRAIN is checked only with the link reset off. A link reset keeps it, and
+  its reset by ``rst_fab_n`` is not modeled, because the fabric reset is not.
 
 Decisions
 ---------
@@ -235,3 +266,6 @@
   are symmetric (scalarsets).
 * The reserves scale to the small table: the table reserve acts when both
   entries are open, and the slot reserve never acts, as at 32 entries.
+* DRAIN is a free input beside the reserve in the candidate condition, and
+  nothing else reads it. The event counters are not modeled, so EVICTIONS is
+  not checked here.
diff -ruN a/model/murphi/wcb_messages.m b/model/murphi/wcb_messages.m
--- a/model/murphi/wcb_messages.m
+++ b/model/murphi/wcb_messages.m
@@ -28,9 +28,13 @@
   PROGRESS: true;
 
   -- Set false to turn timeouts off. A partial line then waits for a fill,
-  -- a fence or eviction, and the progress check fails.
+  -- a fence, eviction or DRAIN, and without DRAIN the progress check fails.
   TIMEOUTS: true;
 
+  -- Set false to leave out CTRL.DRAIN. Software may raise and lower it in
+  -- any state, and while it is high every open entry is a close candidate.
+  DRAIN: true;
+
   -- Set false to give the marker queue head absolute priority over line
   -- picks. A marker can then overtake an older fenced line of its stream.
   MARKER_WAITS: true;
@@ -138,6 +142,7 @@
   markers: array[0..MARKER_DEPTH-1] of marker_r;
   marker_count: 0..MARKER_DEPTH;
   picked: pick_r;
+  drain: boolean;
 
   -- FIFOs between the clocks
   flush: array[0..FLUSH_DEPTH-1] of record_r;
@@ -513,7 +518,7 @@
 
 function Candidate(e: entry_t; evict: boolean): boolean;
 begin
-  return Open(e) & (evict | Full(e) | table[e].fenced | table[e].detached);
+  return Open(e) & (evict | drain | Full(e) | table[e].fenced | table[e].detached);
 end;
 
 -- epoch x is older than the marker's epoch m when it lies outside m .. current
@@ -732,6 +737,7 @@
   marker_count := 0;
   undefine picked;
   picked.valid := false;
+  drain := false;
   undefine flush;
   flush_count := 0;
   undefine returns;
@@ -856,6 +862,24 @@
   end;
 endruleset;
 
+-- CTRL.DRAIN
+
+-- The link reset keeps DRAIN, and the fabric reset is not modeled, so only
+-- these two rules change it.
+rule "drain on"
+  DRAIN & !drain
+==>
+begin
+  drain := true;
+end;
+
+rule "drain off"
+  drain
+==>
+begin
+  drain := false;
+end;
+
 -- P1 and P2. P1 follows its pick by exactly one cycle, so it comes before
 -- the next pick, and P2 follows P1 with nothing in between that either
 -- stage would see.
@@ -1068,7 +1092,8 @@
 end;
 
 -- From here on the fabric sends nothing, so the liveness check below must
--- find the bridge emptying itself from every state.
+-- find the bridge emptying itself from every state. DRAIN stays a free
+-- input, so a path to the empty bridge may raise it.
 rule "fabric stops"
   PROGRESS & !fabric_quiet
 ==>
diff -ruN a/model/wcb_model.py b/model/wcb_model.py
--- a/model/wcb_model.py
+++ b/model/wcb_model.py
@@ -229,7 +229,7 @@
                         f"line {other.line:#x} of the stream was still open; the older one may go first"
                     )
                     break
-        if reason in ("full", "timeout", "evicted"):
+        if reason in ("full", "timeout", "evicted", "drained"):
             self._closed_keys.add((entry.line, entry.stream))
 
         self.entries.remove(entry)
@@ -251,6 +251,17 @@
             self.counters["EVICTIONS"] += 1
             self._close(self.entries[0], "evicted")
 
+    def close_all(self) -> None:
+        """Close every open line, oldest first, as CTRL.DRAIN does once no more writes come.
+
+        Every line counts in LINES. A line counts in EVICTIONS only while the table reserve
+        still holds at its pick, which here means while more than open_limit lines are open.
+        """
+        for entry in list(self.entries):
+            if len(self.entries) > self.open_limit:
+                self.counters["EVICTIONS"] += 1
+            self._close(entry, "drained")
+
     @property
     def open_lines(self) -> list[_Entry]:
         return list(self.entries)
diff -ruN a/rtl/wcb.sv b/rtl/wcb.sv
--- a/rtl/wcb.sv
+++ b/rtl/wcb.sv
@@ -108,6 +108,7 @@
 
   // Fabric side: ingress and registers
   logic                   enable;
+  logic                   drain;
   logic [7:0]             timeout_ticks;
   logic [64*7-1:0]        core_map;
   logic                   hold;
@@ -168,6 +169,7 @@
     .ahb_hresp       (ahb_hresp),
     .ahb_hrdata      (ahb_hrdata),
     .enable          (enable),
+    .drain           (drain),
     .timeout_ticks   (timeout_ticks),
     .core_map        (core_map),
     .open_entries    (open_entries),
@@ -283,6 +285,7 @@
     .link_reset        (fab_link_reset),
     .test_enable       (scan_en),
     .timeout_ticks     (timeout_ticks),
+    .drain             (drain),
     .entry_active      (entry_active),
     .entry_urgent      (entry_urgent),
     .alloc_entry       (alloc_entry),
diff -ruN a/rtl/wcb_flush_select.sv b/rtl/wcb_flush_select.sv
--- a/rtl/wcb_flush_select.sv
+++ b/rtl/wcb_flush_select.sv
@@ -1,9 +1,10 @@
 // Flush selector: closes one open line, or sends one fence marker, per cycle.
 // Candidates are full, timed-out, fenced or detached entries, and every open entry while the table or
-// the slot free list is below its reserve. An age matrix picks the oldest candidate (P0), its record is
-// read from the table a cycle later (P1) and pushed into the flush queue after one more (P2), which frees
-// the entry. A queued marker goes first once the older lines of its stream have been picked, and nothing
-// is picked without room in the flush queue for it and for the records still in the pipeline.
+// the slot free list is below its reserve or while CTRL.DRAIN is set. An age matrix picks the oldest
+// candidate (P0), its record is read from the table a cycle later (P1) and pushed into the flush queue
+// after one more (P2), which frees the entry. A queued marker goes first once the older lines of its
+// stream have been picked, and nothing is picked without room in the flush queue for it and for the
+// records still in the pipeline.
 module wcb_flush_select #(
   parameter int OPEN_LINES = 48
 ) (
@@ -13,6 +14,7 @@
   input  logic                  test_enable,
 
   input  logic [7:0]            timeout_ticks,
+  input  logic                  drain,
 
   // table
   input  logic [OPEN_LINES-1:0] entry_active,
@@ -158,7 +160,7 @@
 
   // oldest candidate
   assign due = entry_urgent | timed_out;
-  assign candidate = entry_active & (due | {OPEN_LINES{evict_mode}});
+  assign candidate = entry_active & (due | {OPEN_LINES{evict_mode | drain}});
 
   for (genvar i = 0; i < OPEN_LINES; i++) begin : select
     logic [OPEN_LINES-1:0] elder;
@@ -190,6 +192,8 @@
   assign line_turn = room && !marker_ready && !link_reset;
   assign close_pick = oldest & {OPEN_LINES{line_turn}};
   assign pick_line = |close_pick;
+  // A line that only DRAIN made a candidate is no eviction. One picked while a reserve holds counts
+  // as before, whether or not DRAIN is set.
   assign evict_only = |(close_pick & ~due);
 
   // marker queue shift and append
@@ -235,7 +239,7 @@
     end else begin
       p1_valid <= pick_line || pick_marker;
       p1_marker <= pick_marker;
-      p1_evict <= evict_only;
+      p1_evict <= evict_only & evict_mode;
     end
   end
 
diff -ruN a/rtl/wcb_regs.sv b/rtl/wcb_regs.sv
--- a/rtl/wcb_regs.sv
+++ b/rtl/wcb_regs.sv
@@ -26,6 +26,7 @@
   output logic [31:0]     ahb_hrdata,
 
   output logic            enable,
+  output logic            drain,
   output logic [7:0]      timeout_ticks,
   output logic [64*7-1:0] core_map,
 
@@ -122,10 +123,12 @@
   always_ff @(posedge clk) begin
     if (reset) begin
       enable <= 1'b1;
+      drain <= 1'b0;
       timeout_value <= 8'h10;
     end else if (do_write & in_block) begin
       if (block_index == 3'd0) begin
         enable <= ahb_hwdata[0];
+        drain <= ahb_hwdata[1];
       end
       if (block_index == 3'd1) begin
         timeout_value <= ahb_hwdata[7:0];
@@ -204,7 +207,7 @@
       read_word = {25'b0, core_map[7*map_index +: 7]};
     end else begin
       case (block_index)
-        3'd0: read_word = {31'b0, enable};
+        3'd0: read_word = {30'b0, drain, enable};
         3'd1: read_word = {24'b0, timeout_value};
         3'd2: read_word = {14'b0, idle, link_reset_seen, 1'b0, free_slots, 1'b0, open_entries};
         3'd3: read_word = {16'h5743, 8'h00, 8'(OPEN_LINES)};
diff -ruN a/tb/wcb_tb_tests.sv b/tb/wcb_tb_tests.sv
--- a/tb/wcb_tb_tests.sv
+++ b/tb/wcb_tb_tests.sv
@@ -456,7 +456,7 @@
     task reg_write(bit [11:0] addr, bit [31:0] value);
       ahb.write(addr, value);
       if (addr == CTRL)
-        ctrl_shadow = value & 32'h1;
+        ctrl_shadow = value & 32'h3;
       else if (addr == TIMEOUT)
         timeout_shadow = value & 32'hff;
       else if (addr >= MAP && addr < MAP + 12'h100)
@@ -671,8 +671,9 @@
     endfunction
 
     // Reset pulse. The pins move at any moment, and the scoreboard forgets what the reset may drop.
-    task reset_pulse(bit fab, bit link, real length_ns, int access = 1, bit recover = 1);
+    task reset_pulse(bit fab, bit link, real length_ns, int access = 1, bit recover = 1, bit [11:0] probe = TIMEOUT);
       bit [31:0] value;
+      bit [31:0] expected;
       longint errors_before = error_total;
       if (fab) begin
         vif.rst_fab_n = 0;
@@ -718,9 +719,11 @@
           if (access >= 3 && fab)
             repeat (RESET_CYCLES - 1) @(posedge vif.clk_fab);
           if (access % 2 == 1) begin
-            ahb.read(TIMEOUT, value, strict);
-            if (value != timeout_shadow && !(!strict && value == 0))
-              fail($sformatf("TIMEOUT read as %h in the first cycle after the reset, expected %h", value, timeout_shadow));
+            expected = probe == CTRL ? ctrl_shadow : timeout_shadow;
+            ahb.read(probe, value, strict);
+            if (value != expected && !(!strict && value == 0))
+              fail($sformatf("%s read as %h in the first cycle after the reset, expected %h",
+                             probe == CTRL ? "CTRL" : "TIMEOUT", value, expected));
           end
           else begin
             ahb.write(TIMEOUT, written, strict);
@@ -1940,6 +1943,460 @@
       end_test();
     endtask
 
+    // Emptying the bridge
+
+    // Four IDLE transfers put the STATUS read's address phase 4 clk_fab cycles after the edge that
+    // ends the CTRL write's data phase, the earliest that the interface specification allows
+    localparam int DRAIN_STATUS_GAP = 4;
+
+    typedef ahb_op_t op_list_t[$];
+
+    function op_list_t ctrl_then_status(bit [31:0] ctrl);
+      op_list_t ops;
+      ops.push_back(ahb.op(1'b1, CTRL, ctrl));
+      repeat (DRAIN_STATUS_GAP)
+        ops.push_back(ahb.op(1'b0, CTRL, 32'h0, 2'b00));
+      ops.push_back(ahb.op(1'b0, STATUS));
+      return ops;
+    endfunction
+
+    function bit [31:0] status_after_ctrl(ahb_result_t results[$]);
+      if (results.size() != DRAIN_STATUS_GAP + 2) begin
+        fail($sformatf("%0d of %0d transfers of the CTRL write and STATUS read completed",
+                       results.size(), DRAIN_STATUS_GAP + 2));
+        return 32'h0;
+      end
+      ahb.check_okay(results[0]);
+      for (int i = 1; i <= DRAIN_STATUS_GAP; i++)
+        ahb.check_zero_wait(results[i]);
+      ahb.check_okay(results[DRAIN_STATUS_GAP + 1]);
+      return results[DRAIN_STATUS_GAP + 1].rdata;
+    endfunction
+
+    task write_ctrl_read_status(bit [31:0] ctrl, output bit [31:0] status);
+      ahb_result_t results[$];
+      ahb.run(ctrl_then_status(ctrl), results);
+      ctrl_shadow = ctrl & 32'h3;
+      status = status_after_ctrl(results);
+    endtask
+
+    // Reads STATUS until IDLE. With ENABLE at 0, OPEN_ENTRIES can only fall meanwhile.
+    task poll_idle(int open_before, int limit);
+      bit [31:0] value = '0;
+      int previous = open_before;
+      real start = $realtime;
+      bit idle = 0;
+      while (!idle && $realtime - start < limit * fab_period) begin
+        reg_read(STATUS, value);
+        idle = value[17];
+        if (int'(value[6:0]) > previous)
+          fail($sformatf("STATUS open entries rose from %0d to %0d while the bridge was emptied", previous, value[6:0]));
+        previous = int'(value[6:0]);
+      end
+      if (!idle)
+        fail($sformatf("STATUS %h, not idle %0d clk_fab cycles into the emptying", value, limit));
+      else begin
+        expect_equal("STATUS open entries once idle", value[6:0], 0);
+        expect_equal("STATUS free slots once idle", value[14:8], SLOTS);
+      end
+    endtask
+
+    task wait_fences_done(int limit = 2000);
+      for (int cycles = 0; cycles < limit && sb.open_fences() != 0; cycles += 8)
+        wait_fab(8);
+      if (sb.open_fences() != 0)
+        fail($sformatf("%0d fences not completed within %0d cycles", sb.open_fences(), limit));
+    endtask
+
+    // A line stays open with the timeout off, which shows that DRAIN is 0
+    task expect_line_stays_open(int stream, string what);
+      longint flits_before;
+      int open;
+      int free;
+      bit seen;
+      bit idle;
+      send(stream, new_line(), byte_mask(0, 8));
+      drain();
+      wait_fab(60);
+      flits_before = flit_total;
+      wait_fab(200);
+      expect_equal({"flits from a line left open ", what}, flit_total - flits_before, 0);
+      read_status(open, free, seen, idle);
+      expect_equal({"open entries ", what}, open, 1);
+    endtask
+
+    // Each line written since clear_logs() leaves within the pick and closing allowance
+    function void expect_prompt_close(int first_stream, int last_stream);
+      real bound = (TIMEOUT_FAB_ALLOWANCE + 1) * fab_period + TIMEOUT_LINK_ALLOWANCE * link_period;
+      foreach (accept_log[i]) begin
+        int s = int'(accept_log[i].request.stream);
+        bit [33:0] line = accept_log[i].request.addr[39:6];
+        real stashed_at = -1.0;
+        if (s < first_stream || s > last_stream)
+          continue;
+        foreach (stash_log[k])
+          if (stashed_at < 0 && stash_log[k].stream == s && stash_log[k].line == line)
+            stashed_at = stash_log[k].at;
+        if (stashed_at < 0)
+          fail($sformatf("stream %0d line %h never left with DRAIN at 1", s, line));
+        else if (stashed_at - accept_log[i].at - link_period > bound)
+          fail($sformatf("stream %0d line %h left %0.2f ns after its write with DRAIN at 1, more than %0.2f ns",
+                         s, line, stashed_at - accept_log[i].at - link_period, bound));
+      end
+    endfunction
+
+    task test_drain();
+      bit [31:0] value;
+      int open;
+      int free;
+      bit seen;
+      bit idle;
+
+      begin_test("drain_empty");
+      set_timeout(0);
+      clear_counters();
+      clear_logs();
+      begin
+        int streams[4] = '{44, 45, 46, 47};
+        bit [33:0] reused;
+        stash_entry_t order[$];
+        longint flits_before;
+        longint accepted_before;
+
+        // Four streams, with a pure fence after the second line of stream 44 and a fence with bytes on
+        // the second line of stream 46. Stream 44's third line reuses its first address in the new epoch.
+        for (int i = 0; i < 4; i++)
+          foreach (streams[k]) begin
+            int s = streams[k];
+            bit [33:0] line = i == 2 && k == 0 ? reused : new_line();
+            bit [63:0] mask = byte_mask(8 * ((i + k) % 8), 8);
+            if (i == 0 && k == 0)
+              reused = line;
+            send(s, line, mask, i == 1 && k == 2);
+            if (i == 1 && k == 0)
+              send_fence(s);
+            if (i == 3 && k == 3)
+              send(s, line, mask << 8);
+            if (i >= 2 || k % 2 == 1) begin
+              stash_entry_t entry;
+              entry.stream = 6'(s);
+              entry.line = line;
+              order.push_back(entry);
+            end
+          end
+        drain();
+        wait_fences_done();
+
+        // Nothing else leaves with the timeout off
+        flits_before = flit_total;
+        wait_fab(300);
+        expect_equal("flits from lines left open", flit_total - flits_before, 0);
+        read_status(open, free, seen, idle);
+        expect_equal("open entries before DRAIN", open, order.size());
+        expect_equal("free slots before DRAIN", free, SLOTS - order.size());
+        expect_equal("idle before DRAIN", idle, 0);
+
+        // ENABLE 0 and DRAIN 1, then STATUS until IDLE
+        clear_logs();
+        accepted_before = accept_total;
+        write_ctrl_read_status(32'h2, value);
+        expect_equal("idle in the first STATUS read after CTRL = 2", value[17], 0);
+        // A write offered with ENABLE at 0 waits at the port
+        send(48, new_line(), '1);
+        poll_idle(order.size(), 2000);
+        expect_equal("writes taken with ENABLE at 0", accept_total - accepted_before, 0);
+        expect_equal("writes waiting to be stashed once idle", sb.strict_pending(), 0);
+        expect_equal("lines left by DRAIN", stash_log.size(), order.size());
+        foreach (stash_log[i])
+          if (i < order.size() && (stash_log[i].stream != order[i].stream || stash_log[i].line != order[i].line))
+            fail($sformatf("line %0d to leave is stream %0d line %h, expected the oldest open one, stream %0d line %h",
+                           i, stash_log[i].stream, stash_log[i].line, order[i].stream, order[i].line));
+        reg_read(TIMEOUT, value);
+        expect_equal("TIMEOUT with DRAIN at 1", value, 0);
+        reg_read(CTRL, value);
+        expect_equal("CTRL while emptying", value, 2);
+        check_counters();
+        reg_read(EVICTIONS, value);
+        expect_equal("EVICTIONS after DRAIN", value, 0);
+
+        // Normal operation again
+        reg_write(CTRL, 32'h1);
+        wait_accepts(accepted_before + 1, 20);
+        expect_line_stays_open(49, "after DRAIN was cleared");
+        settle();
+        check_counters();
+      end
+      set_timeout(16);
+      end_test();
+
+      begin_test("drain_fences");
+      set_timeout(0);
+      for (int round = 0; round < 2; round++) begin
+        int s = 50;
+        int t = 51;
+        int seq_s;
+        int seq_t;
+        bit [33:0] own_lines[64][$];
+        bit [63:0] own_masks[64][$];
+        int expected_seq[64][$];
+        stash_list_t lines;
+        done_list_t done;
+        longint flits_before;
+        align_fences(s);
+        align_fences(t);
+        seq_s = sb.next_seq[s];
+        seq_t = sb.next_seq[t];
+        clear_logs();
+        if (round == 0) begin
+          // Nothing can leave, so every fence waits with its lines open
+          fill_flush_queue(41);
+          flits_before = flit_total;
+          for (int i = 0; i < 3; i++) begin
+            own_lines[s].push_back(new_line());
+            own_masks[s].push_back(byte_mask(8 * i, 8));
+            send(s, own_lines[s][i], own_masks[s][i]);
+            if (i < 2) begin
+              own_lines[t].push_back(new_line());
+              own_masks[t].push_back(byte_mask(16 + 8 * i, 8));
+              send(t, own_lines[t][i], own_masks[t][i]);
+            end
+          end
+          send_fence(s);
+          expected_seq[s].push_back(seq_s + 3);
+          for (int i = 3; i < 5; i++) begin
+            own_lines[s].push_back(new_line());
+            own_masks[s].push_back(byte_mask(8 * i, 8));
+            send(s, own_lines[s][i], own_masks[s][i]);
+          end
+          drain();
+          wait_fab(10);
+
+          // Fences taken after DRAIN is set
+          reg_write(CTRL, 32'h3);
+          send_fence(s);
+          expected_seq[s].push_back(seq_s + 5);
+          own_lines[t].push_back(new_line());
+          own_masks[t].push_back(byte_mask(40, 8));
+          send(t, own_lines[t][2], own_masks[t][2], 1'b1);
+          expected_seq[t].push_back(seq_t + 3);
+          own_lines[s].push_back(new_line());
+          own_masks[s].push_back(byte_mask(48, 8));
+          send(s, own_lines[s][5], own_masks[s][5]);
+          drain();
+          wait_fab(40);
+          expect_held(9, flits_before);
+          adapter.stalled = 0;
+        end
+        else begin
+          // Credits in hand, so lines are picked as soon as they are candidates
+          reg_write(CTRL, 32'h3);
+          for (int i = 0; i < 4; i++) begin
+            own_lines[s].push_back(new_line());
+            own_masks[s].push_back(byte_mask(8 * i, 16));
+          end
+          own_lines[t].push_back(new_line());
+          own_masks[t].push_back(byte_mask(4, 4));
+          send(s, own_lines[s][0], own_masks[s][0]);
+          send(s, own_lines[s][1], own_masks[s][1]);
+          send_fence(s);
+          send(s, own_lines[s][2], own_masks[s][2], 1'b1);
+          send(t, own_lines[t][0], own_masks[t][0], 1'b1);
+          send(s, own_lines[s][3], own_masks[s][3]);
+          send_fence(s, 5);
+          expected_seq[s] = '{seq_s + 2, seq_s + 3, seq_s + 4};
+          expected_seq[t] = '{seq_t + 1};
+        end
+        drain();
+        wait_complete();
+        reg_write(CTRL, 32'h1);
+
+        foreach (expected_seq[u]) begin
+          int first_seq = u == s ? seq_s : seq_t;
+          int previous = first_seq;
+          if (u != s && u != t)
+            continue;
+          lines = stream_lines(u);
+          done = stream_done(u);
+          expect_equal($sformatf("round %0d: lines of stream %0d", round, u), lines.size(), own_lines[u].size());
+          foreach (lines[i])
+            if (i < own_lines[u].size())
+              check_line($sformatf("round %0d: stream %0d line %0d", round, u, i), lines[i], own_lines[u][i],
+                         default_core(u), first_seq + i, own_masks[u][i]);
+          expect_equal($sformatf("round %0d: completions of stream %0d", round, u), done.size(), expected_seq[u].size());
+          foreach (done[k])
+            if (k < expected_seq[u].size()) begin
+              int last = expected_seq[u][k] - first_seq - 1;
+              check_done($sformatf("round %0d: stream %0d fence %0d", round, u, k), done[k], expected_seq[u][k],
+                         expected_seq[u][k] - previous, 1'b0);
+              previous = expected_seq[u][k];
+              if (last >= 0 && last < lines.size() && done[k].at <= lines[last].at)
+                fail($sformatf("round %0d: stream %0d fence %0d completed before its line seq %0d left", round, u, k,
+                               first_seq + last));
+            end
+        end
+        settle();
+      end
+      set_timeout(16);
+      end_test();
+
+      // The table reserve still acts with DRAIN at 1, so its picks count as evictions
+      if (open_lines - TABLE_RESERVE + 2 + 16 <= SLOTS - 12) begin
+        int count = open_lines - TABLE_RESERVE + 2;
+        stash_entry_t picked[$];
+        begin_test("drain_reserve");
+        set_timeout(0);
+        clear_counters();
+        fill_flush_queue(41);
+        reg_write(CTRL, 32'h3);
+        clear_logs();
+        for (int i = 0; i < count; i++)
+          send(i, new_line(), byte_mask(i, 1));
+        drain();
+        wait_fab(40);
+        read_status(open, free, seen, idle);
+        expect_equal("open entries behind the full flush queue with DRAIN at 1", open, count);
+        adapter.stalled = 0;
+        wait_complete();
+        reg_read(EVICTIONS, value);
+        expect_equal("EVICTIONS with the table reserve held at two picks", value, 2);
+        foreach (stash_log[i])
+          if (stash_log[i].stream != 41)
+            picked.push_back(stash_log[i]);
+        expect_equal("lines left by DRAIN", picked.size(), count);
+        foreach (picked[i])
+          if (picked[i].stream != i)
+            fail($sformatf("line %0d to leave is stream %0d's, expected the oldest, stream %0d's", i, picked[i].stream, i));
+        reg_write(CTRL, 32'h1);
+        settle();
+        check_counters();
+        set_timeout(16);
+        end_test();
+      end
+      else
+        $display("TEST drain_reserve NOT RUN: at OPEN_LINES %0d the slot reserve acts too", open_lines);
+
+      begin_test("drain_enabled");
+      set_timeout(0);
+      clear_counters();
+      reg_write(CTRL, 32'h3);
+      for (int round = 0; round < 2; round++) begin
+        bit [33:0] line = new_line();
+        bit [63:0] covered = '0;
+        clear_logs();
+        fabric.clear_rate();
+        // Eight 8-byte writes to one line back to back, from the top in the second round
+        for (int i = 0; i < 8; i++)
+          send(52, line, byte_mask(round == 0 ? 8 * i : 56 - 8 * i, 8));
+        drain();
+        wait_complete();
+        expect_equal("cycles with fab_valid held for eight writes", fabric.valid_cycles, 8);
+        expect_equal("writes taken in those cycles", fabric.accepted, 8);
+        // The split between lines is free. The run must leave as several lines, each byte in exactly
+        // one of them, and the lines in write order.
+        if (stash_log.size() < 2)
+          fail($sformatf("eight back-to-back writes to one line left as %0d line with DRAIN at 1", stash_log.size()));
+        foreach (stash_log[i]) begin
+          if ((stash_log[i].mask & covered) != 0)
+            fail($sformatf("line %0d holds bytes %h that an earlier line already carried", i, stash_log[i].mask & covered));
+          if (covered != 0 && (round == 0 ? (stash_log[i].mask < covered) : (stash_log[i].mask > covered)))
+            fail($sformatf("line %0d holds bytes %h written before those of an earlier line", i, stash_log[i].mask));
+          covered |= stash_log[i].mask;
+        end
+        expect_equal("bytes carried by the lines", covered, '1);
+      end
+
+      // Random traffic with DRAIN at 1, then the same writes as above merging into one full line
+      begin
+        rng r = new(64'd5150);
+        for (int phase = 0; phase < 2; phase++) begin
+          traffic_t profile = random_profile(r, 6);
+          set_timeout(phase == 0 ? 0 : 2);
+          traffic_with_credits(r, profile, 400);
+          settle();
+        end
+      end
+      check_counters();
+      reg_read(CTRL, value);
+      expect_equal("CTRL after the random traffic", value, 3);
+      reg_write(CTRL, 32'h1);
+      set_timeout(0);
+      begin
+        bit [33:0] line = new_line();
+        clear_logs();
+        for (int i = 0; i < 8; i++)
+          send(52, line, byte_mask(8 * i, 8));
+        drain();
+        wait_complete();
+        expect_equal("lines from eight writes with DRAIN cleared", stash_log.size(), 1);
+        if (stash_log.size() != 0)
+          expect_equal("mask of the merged line", stash_log[0].mask, '1);
+      end
+      settle();
+      set_timeout(16);
+      end_test();
+
+      // A request offered so that it is taken at edge E + offset, where edge E ends the data phase
+      // of the CTRL write that clears ENABLE. Up to E + 1 it can still be taken, and from E + 2 on it must wait.
+      begin_test("drain_race");
+      set_timeout(0);
+      for (int kind = 0; kind < 3; kind++)
+        for (int offset = -1; offset <= 2; offset++) begin
+          ahb_result_t results[$];
+          real end_edge = 0.0;
+          longint accepted_before = accept_total;
+          int s = 53;
+          clear_logs();
+          fork
+            ahb.run(ctrl_then_status(32'h2), results);
+
+            // Edge E, three edges after the one that run() starts on
+            begin
+              @(posedge vif.clk_fab);
+              @(posedge vif.fab_strobe);
+              @(posedge vif.fab_strobe);
+              if (vif.ahb_hreadyout)
+                fail("no wait state in the CTRL write's data phase");
+              @(posedge vif.fab_strobe);
+              if (!vif.ahb_hreadyout)
+                fail("CTRL write's data phase did not end at its second cycle");
+              end_edge = $realtime + 0.1;
+            end
+
+            // Offered in the cycle before edge E + offset
+            begin
+              @(posedge vif.clk_fab);
+              wait_fab(2 + offset);
+              case (kind)
+                0: send(s, new_line(), '1);
+                1: send(s, new_line(), byte_mask(0, 8));
+                default: send_fence(s);
+              endcase
+            end
+          join
+          ctrl_shadow = 32'h2;
+          value = status_after_ctrl(results);
+          if (value[17] && (sb.strict_pending() != 0 || sb.open_fences() != 0))
+            fail($sformatf("kind %0d offset %0d: STATUS %h shows IDLE while a request taken with ENABLE falling is still to leave (%s)",
+                           kind, offset, value, sb.summary()));
+          if (accept_total != accepted_before) begin
+            int taken = int'((accept_log[0].at + 0.1 - end_edge) / fab_period);
+            if (taken != offset)
+              fail($sformatf("kind %0d: request offered for edge E + %0d taken at edge E + %0d", kind, offset, taken));
+          end
+          else if (offset < 0)
+            fail($sformatf("kind %0d: request offered before the CTRL write ended was not taken", kind));
+          poll_idle(1, 1000);
+          if (offset >= 2)
+            expect_equal($sformatf("kind %0d: requests taken with ENABLE at 0", kind), accept_total - accepted_before, 0);
+          if (sb.strict_pending() != 0 || sb.open_fences() != 0)
+            fail($sformatf("kind %0d offset %0d: STATUS idle with %s", kind, offset, sb.summary()));
+          reg_write(CTRL, 32'h1);
+          settle();
+        end
+      set_timeout(16);
+      end_test();
+    endtask
+
     // AHB run
     task test_ahb();
       bit [31:0] value;
@@ -1975,12 +2432,15 @@
       reg_write(TIMEOUT, 32'h5a);
       reg_read(TIMEOUT, value);
       expect_equal("TIMEOUT", value, 32'h5a);
-      reg_write(CTRL, 32'hffff_fffe);
-      reg_read(CTRL, value);
-      expect_equal("CTRL after writing fffffffe", value, 0);
-      reg_write(CTRL, 32'hffff_ffff);
-      reg_read(CTRL, value);
-      expect_equal("CTRL after writing ffffffff", value, 1);
+      begin
+        bit [31:0] patterns[7] = '{32'hffff_fffe, 32'hffff_ffff, 32'hffff_fffc, 32'h1, 32'h2, 32'h0, 32'hffff_fffd};
+        foreach (patterns[i]) begin
+          reg_write(CTRL, patterns[i]);
+          reg_read(CTRL, value);
+          expect_equal($sformatf("CTRL after writing %h", patterns[i]), value, patterns[i] & 32'h3);
+        end
+      end
+      reg_write(CTRL, 32'h1);
       for (int n = 0; n < 64; n++)
         reg_write(MAP + 12'(4 * n), 32'hffff_ff00 | 32'((n * 37 + 11) & 8'h7f));
       for (int n = 0; n < 64; n++) begin
@@ -2145,6 +2605,41 @@
       end
       end_test();
 
+      begin_test("drain_fields");
+      begin
+        longint previous;
+        int low_cycles = 0;
+        clear_logs();
+        reg_write(TIMEOUT, 32'h21);
+        reg_write(MAP + 12'h014, 32'h45);
+        reg_write(CTRL, 32'h3);
+        reg_read(CTRL, value);
+        expect_equal("CTRL with ENABLE and DRAIN", value, 3);
+        reg_read(TIMEOUT, value);
+        expect_equal("TIMEOUT with DRAIN at 1", value, 32'h21);
+        reg_read(MAP + 12'h014, value);
+        expect_equal("MAP[5] with DRAIN at 1", value, 32'h45);
+        reg_read(STATUS, value);
+        expect_equal("STATUS of an idle bridge with DRAIN at 1", value, 32'h0002_4000);
+        for (int i = 0; i < 20; i++) begin
+          @(posedge vif.fab_strobe);
+          if (!vif.fab_ready)
+            low_cycles++;
+        end
+        expect_equal("cycles with fab_ready low while ENABLE and DRAIN are 1", low_cycles, 0);
+        previous = accept_total;
+        send(5, new_line(), '1, 1'b0, 0, 9);
+        wait_accepts(previous + 1, 10);
+        settle();
+        expect_equal("lines with DRAIN at 1", stash_log.size(), 1);
+        if (stash_log.size() != 0)
+          expect_equal("core of stream 5 with DRAIN at 1", stash_log[0].core, 5);
+        reg_write(CTRL, 32'h1);
+        reg_write(MAP + 12'h014, 32'h0);
+        reg_write(TIMEOUT, 32'h10);
+      end
+      end_test();
+
       begin_test("status");
       set_timeout(0);
       begin
@@ -2425,6 +2920,23 @@
         settle();
       end
       end_test();
+
+      // The access in the first cycle after the reset reads CTRL, which is back at ENABLE 1 and DRAIN 0
+      begin_test("drain_reset");
+      for (int round = 0; round < 2; round++) begin
+        bit [31:0] ctrl = round == 0 ? 32'h3 : 32'h2;
+        reg_write(CTRL, ctrl);
+        reg_read(CTRL, value);
+        expect_equal("CTRL before the fabric reset", value, ctrl);
+        reset_pulse(1'b1, 1'b0, 20.0, round == 0 ? 1 : 3, 1'b1, CTRL);
+        reg_read(CTRL, value);
+        expect_equal("CTRL after a fabric reset", value, 1);
+        set_timeout(0);
+        expect_line_stays_open(9, "after a fabric reset with DRAIN at 1");
+        settle();
+        set_timeout(16);
+      end
+      end_test();
     endtask
 
     task test_reset_link();
@@ -2735,6 +3247,49 @@
       fifo_sweep(1'b0, 1'b1, 1, 10);
       fifo_sweep(1'b0, 1'b1, 2, 20);
       end_test();
+
+      // CTRL survives a link reset, so DRAIN still closes every line opened after it
+      begin_test("drain_reset");
+      set_timeout(0);
+      for (int round = 0; round < 2; round++) begin
+        bit [31:0] ctrl = round == 0 ? 32'h3 : 32'h2;
+        int high_cycles = 0;
+        int open;
+        int free;
+        bit seen;
+        bit idle;
+        reg_write(CTRL, ctrl);
+        reset_pulse(1'b0, 1'b1, 20.0, 1, round == 0, CTRL);
+        reg_read(CTRL, value);
+        expect_equal("CTRL after a link reset", value, ctrl);
+        if (round == 1) begin
+          repeat (LINK_RECOVERY + 20) begin
+            @(posedge vif.fab_strobe);
+            if (vif.fab_ready)
+              high_cycles++;
+          end
+          expect_equal("cycles with fab_ready high and ENABLE at 0 after a link reset", high_cycles, 0);
+          reg_write(CTRL, 32'h3);
+          wait_ready(LINK_RECOVERY);
+        end
+        // Flits wait for the zeroing sweep, which can end after fab_ready rises
+        while (link_release_cycles <= SWEEP_CYCLES + 6)
+          wait_link(1);
+        clear_logs();
+        for (int i = 0; i < 3; i++)
+          send(56 + i, new_line(), byte_mask(8 * i, 8), 1'b0, 12);
+        drain();
+        wait_fab(TIMEOUT_FAB_ALLOWANCE + 4);
+        wait_link(TIMEOUT_LINK_ALLOWANCE + 4);
+        expect_prompt_close(56, 58);
+        read_status(open, free, seen, idle);
+        expect_equal("open entries with DRAIN at 1 after a link reset", open, 0);
+        reg_write(CTRL, 32'h1);
+        expect_line_stays_open(59, "once DRAIN was cleared after a link reset");
+        settle();
+      end
+      set_timeout(16);
+      end_test();
     endtask
 
     task test_reset_both();
@@ -2992,7 +3547,10 @@
         "ordering": test_ordering();
         "fences": test_fences();
         "partial": test_partial();
-        "evict": test_evict();
+        "evict": begin
+          test_evict();
+          test_drain();
+        end
         "ahb": test_ahb();
         "reset_fab": test_reset_fab();
         "reset_link": test_reset_link();
diff -ruN a/tests/test_model.py b/tests/test_model.py
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -389,6 +389,87 @@
     assert [stash.line for stash in stashes(bridge, 36)] == [0xE0, 0xE2]
 
 
+# Emptying the bridge
+
+
+def test_close_all_closes_every_line_oldest_first_as_partial_lines():
+    bridge = Bridge()
+    writes = [(44, 0x1000, lanes(0)), (45, 0x1040, lanes(1, 2)), (44, 0x1080, lanes(3)), (46, 0x10C0, lanes(7))]
+    for number, (stream, addr, be) in enumerate(writes):
+        bridge.write(addr, be, pattern(number), stream=stream, core=stream - 40)
+    bridge.write(0x1000, lanes(5), pattern(9), stream=44, core=4)
+
+    bridge.close_all()
+    assert not bridge.open_lines
+    assert [(record.stream, record.line, record.fence) for record in bridge.pushes] == [
+        (44, 0x40, False),
+        (45, 0x41, False),
+        (44, 0x42, False),
+        (46, 0x43, False),
+    ]
+    assert bridge.counters == {"WRITES": 5, "LINES": 4, "FENCES": 0, "EVICTIONS": 0}
+
+    bridge.write(0, 0, 0, stream=44, core=0, fence=True)
+    assert bridge.pushes[-1].marker
+    bridge.drain()
+    first, second = stashes(bridge, 44)
+    assert (first.seq, first.mask) == (0, lanes(0, 5))
+    assert first.data == pattern(0) & bit_mask(lanes(0)) | pattern(9) & bit_mask(lanes(5))
+    assert (second.seq, second.mask, second.core) == (1, lanes(3), 4)
+    assert completions(bridge, 44) == [Completion(44, 2, 2)]
+    assert not bridge.hazards
+
+
+def test_close_all_gives_the_same_lines_as_timeouts():
+    drained, expired = Bridge(), Bridge()
+    for bridge in (drained, expired):
+        for number in range(6):
+            bridge.write((0x1100 + number) << 6, lanes(number), pattern(number), stream=47 + number % 2, core=1)
+    drained.close_all()
+    expired.expire()
+    drained.drain()
+    expired.drain()
+    assert drained.log == expired.log
+    assert drained.counters == expired.counters == {"WRITES": 6, "LINES": 6, "FENCES": 0, "EVICTIONS": 0}
+
+
+def test_close_all_counts_evictions_only_while_the_reserve_holds():
+    bridge = Bridge(open_limit=2)
+    for number in range(4):
+        bridge.write((0x1200 + number) << 6, lanes(0), pattern(number), stream=50, core=0)
+    assert len(bridge.hazards) == 2
+
+    bridge.close_all()
+    assert bridge.counters["LINES"] == 4
+    assert bridge.counters["EVICTIONS"] == 2
+
+    bridge = Bridge(open_limit=2)
+    for number in range(2):
+        bridge.write((0x1200 + number) << 6, lanes(0), pattern(number), stream=50, core=0)
+    bridge.close_all()
+    bridge.close_all()
+    assert bridge.counters["LINES"] == 2
+    assert bridge.counters["EVICTIONS"] == 0
+
+
+def test_write_to_a_drained_line_depends_on_timing_until_a_fence():
+    bridge = Bridge(strict=True)
+    bridge.write(0x1300 << 6, lanes(0), pattern(1), stream=51, core=0)
+    bridge.close_all()
+    with pytest.raises(TimingDependent, match="again"):
+        bridge.write(0x1300 << 6, lanes(1), pattern(2), stream=51, core=0)
+
+    bridge = Bridge(strict=True)
+    bridge.write(0x1300 << 6, lanes(0), pattern(1), stream=51, core=0)
+    bridge.close_all()
+    bridge.write(0x1300 << 6, lanes(1), pattern(2), stream=52, core=0)
+    bridge.write(0, 0, 0, stream=51, core=0, fence=True)
+    bridge.write(0x1300 << 6, lanes(1), pattern(3), stream=51, core=0, fence=True)
+    bridge.drain()
+    assert [stash.mask for stash in stashes(bridge, 51)] == [lanes(0), lanes(1)]
+    assert completions(bridge, 51) == [Completion(51, 1, 1), Completion(51, 2, 1)]
+
+
 def test_steps_that_depend_on_timing_are_reported():
     bridge = Bridge()
     bridge.write(0xF00, FULL_MASK, 0, stream=1, core=0)
