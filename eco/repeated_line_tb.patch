diff --git a/tb/README.rst b/tb/README.rst
index 7d79c9c..579427a 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -99,8 +99,8 @@ passed in the simulator on the final netlist of the current layout as well.
 Sign-off allows twelve runs. Since release 2.0 some tests share a run, in
 which they follow one another: ``+test=retrain,snoop_pressure,ordering,lane_order
 +seed=7``, ``+test=resets,mbist +seed=9`` and
-``+test=config,seq_only,seq_only_live +seed=10``, and ``+test=test_mode`` runs
-at seeds 12, 21, 23 and 24. The rows below describe each test with the
+``+test=config,seq_only,seq_only_live,repeated_line +seed=10``, and
+``+test=test_mode`` runs at seeds 12, 21, 23 and 24. The rows below describe each test with the
 plusargs and figures of the run that it had alone at 5fd8b74. The twelve runs
 took about 7 s together in Verilator at 738bd1e.
 
@@ -197,8 +197,9 @@ took about 7 s together in Verilator at 738bd1e.
      - 11,825
      - 0.15
    * - ``+test=seq_only`` and ``+test=seq_only_live``, in the run of seed 10
-     - ``seq_only``: restarts on deltas of 2, -2, 15 and the same line at
-       threshold 0, and a DETECT write with bit 1 set that must leave the bit
+     - ``seq_only``: restarts on deltas of 2, -2, 15 and on the last line of a
+       stride-3 stream at threshold 0, a repeated line that keeps a stream of
+       stride -1, and a DETECT write with bit 1 set that must leave the bit
        clear (E-2, E-3). ``seq_only_live``: four merged pairs under the bit,
        deltas (+1, +2), (+2, +1), (-1, 0) and (0, -1), each against the exact
        list of requests; ``CTRL`` written from 1 to 0 and from 0 to 1 with
@@ -212,6 +213,27 @@ took about 7 s together in Verilator at 738bd1e.
        it only the new. Each case fails if no store fell inside its window.
      -
      -
+   * - ``+test=repeated_line``, last in the run of seed 10
+     - Release 2.1's rule that under ``seq_only`` a store on the last line
+       leaves a stream of stride one line alone, each case against the exact
+       list of requests with the model in strict order. First 8-byte store
+       streams, eight stores a line: on lane 0 ascending and lane 1 descending
+       at threshold 2, and as merged pairs at thresholds 2 and 3, one stream
+       with a lead store so that some pairs straddle two lines. Each must
+       reach the threshold and request the lines ahead one by one. Then
+       streams trained without the bit: stride 3 and -3 that see their last
+       line, that line again and the next; stride -3 at line 20 that sees
+       5 and 5 as a merged pair at degree 2 and must ask for exactly 4, 3, 2
+       and 1; a pair in different halves (lane 0 in half 1, and in the next
+       round in half 0) followed by merged pairs on both entries in the next
+       two cycles, on streams of stride 3 and of one line; and a merged pair
+       on one line that opens a stream over a stride-3 victim way. Last, a
+       stride-3 stream stored on its last line every cycle from 30 cycles
+       before a ``CTRL`` write that sets the bit until well after its crossing
+       window, which must end with one-line candidates. The case fails if the
+       stores were not accepted one a cycle or none fell in the window.
+     - 2,967 in the run of seed 10
+     -
    * - ``+test=mbist +seed=11``
      - Memory BIST under traffic, with a fault injected in each of the eight
        macros and above the stream banks' rows, across an APB reset, and
@@ -358,6 +380,34 @@ did (``signoff run --only faults``, 141 s). The other rows are not repeated.
      - ``+test=test_mode +seed=12``
      - cycle 3336, after test mode, the core reset ending first: register 024
        reads 11052000, expected 00000000
+   * - Under ``seq_only`` a store on the last line is kept whatever the
+       stride of the way it hits
+       (``fault_repeated_line_stride3_kept.patch``)
+     - ``+test=config,seq_only,seq_only_live,repeated_line +seed=10``
+     - cycle 12439, in ``seq_only``, a request for line 19 of the stride-3
+       stream that saw line 7 again, which is not a later candidate. Alone,
+       ``repeated_line`` first fails the same way at cycle 1307, and its page
+       check at cycle 1375 reads: stream at line 16, stride 3, then 16, 16 and
+       17, lines 28 31 34 37 18 19 requested, expected 17 to 22
+   * - Under ``seq_only`` a store on the last line of the entry that the
+       event ahead trained a cycle earlier is always kept, whatever stride
+       that event leaves (``fault_repeated_line_chained_any.patch``)
+     - ``+test=config,seq_only,seq_only_live,repeated_line +seed=10``
+     - cycle 29159, stride 3 at line 16, then 16 every cycle across the
+       ``CTRL`` write: lines 28 31 34 37 40 18 19 20 21 requested, expected
+       28 31 34 37 40 and 17 to 26
+   * - The second store of a merged pair on the first store's line is kept
+       only when the stride read at the lookup is one line
+       (``fault_repeated_line_second_read_stride.patch``)
+     - ``+test=config,seq_only,seq_only_live,repeated_line +seed=10``
+     - cycle 28335, stream at line 20, stride -3, then 5 and 5 as a merged
+       pair: lines 4 3 requested, expected 4 3 2 1
+
+The last three faults belong to release 2.1, whose RTL change is itself a
+patch. Each of them creates ``eco/repeated_line_rtl_fault.patch``, which ``make
+eco-sources`` applies after ``eco/repeated_line_rtl.patch``, and each was run
+on the copy that ``make eco-sources`` built, beside the same copy without it,
+which passed.
 
 What is not covered
 -------------------
diff --git a/tb/spf_ref_model.sv b/tb/spf_ref_model.sv
index 8ee177a..1104530 100644
--- a/tb/spf_ref_model.sv
+++ b/tb/spf_ref_model.sv
@@ -546,7 +546,9 @@ package spf_ref_model_pkg;
         index = base + way;
         stride = t.stride[index];
         delta = x - t.last[index];
-        if (restart_far && delta != 1 && delta != -1) begin
+        // Under seq_only a step of one line trains as usual, and a repeated line on a stream of
+        // stride one line changes nothing but the age. Every other hit restarts.
+        if (restart_far && delta != 1 && delta != -1 && !(delta == 0 && (stride == 1 || stride == -1))) begin
           // far access at x with a one-line stride in the stream's direction
           t.stride[index] = stride < 0 ? -1 : 1;
           t.conf[index] = 0;
diff --git a/tb/spf_tb.sv b/tb/spf_tb.sv
index 0d78cdd..c2b3490 100644
--- a/tb/spf_tb.sv
+++ b/tb/spf_tb.sv
@@ -2735,7 +2735,7 @@ module spf_tb;
     int setup_x[22] = '{9, 10, 9, 10, 9, 10, 21, 20, 1, 4, 7, 1, 4, 7, 1, 4, 7, 60, 61, 40, 37, 34};
     // under the bit: deltas of +2, -2 and +15, -15 with stride -1, +3 and 0 with stride 3, -1
     // with stride 3, a restart whose frontier leaves the page, -3 with stride -3, a match, and 0
-    // with stride -1
+    // with stride -1, which keeps the stream
     int bit_stream[13] = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 0, 4, 3, 7};
     int bit_x[13] = '{12, 8, 25, 5, 10, 7, 6, 59, 31, 13, 13, 5, 63};
     // bit clear again: the restarted streams take any stride
@@ -2771,9 +2771,9 @@ module spf_tb;
       tick();
     release_pending();
     mark = l2_log.size();
-    // A repeated line restarts its stream under seq_only, and the block drops the lines that the
-    // restart asks for again, since it holds them already. From here the requests are checked page
-    // by page, not as one sequence of candidates.
+    // A repeated line restarts a stream of stride 3 under seq_only, and the block drops the lines
+    // that the restart asks for again, since it holds them already. From here the requests are
+    // checked page by page, not as one sequence of candidates.
     model.strict_sequence = 1'b0;
     write_seq_only(1'b1);
     apb_expect(A_CTRL, 32'h0000_0003, "CTRL with seq_only set");
@@ -2794,7 +2794,7 @@ module spf_tb;
     expect_page_requests(page[1], mark, expected, "stream at line 10, stride +1, then 8 under seq_only");
     expected = '{26, 27};
     expect_page_requests(page[2], mark, expected, "stream at line 10, stride +1, then 25 under seq_only");
-    expected = '{4, 3};
+    expected = '{4, 3, 2, 1};
     expect_page_requests(page[3], mark, expected, "stream at line 20, stride -1, then 5 twice under seq_only");
     expected = '{11, 12, 14, 15, 19, 22, 25, 28};
     expect_page_requests(page[4], mark, expected, "stream of stride 3 at line 7, then 10 and 13 under seq_only and 16 and 19 without");
@@ -2921,8 +2921,8 @@ module spf_tb;
   // Streams for stores that meet a configuration crossing. Lane 0 takes a stream of stride +2 in
   // half 0 and one in half 1 that steps a line and then stores to that line again, lane 1 a
   // stream of stride -2 in half 1 and one of stride +1 in half 0, each lane its two in turn.
-  // With threshold 2 only the last of them emits candidates under seq_only, so the stores of the
-  // other three show which value they met.
+  // With threshold 2 the two streams of stride 2 emit candidates only without seq_only, so their
+  // stores show which value they met. The other two train alike under both values.
   longint live_page[4];
   int     live_x[4];
   bit     live_again[4];
@@ -3060,9 +3060,9 @@ module spf_tb;
     expect_config(CFG_DEFAULT, what);
   endtask
 
-  // Merged pairs under seq_only, one store of each a line from the last line and the other not,
-  // in both orders and both directions. Each stream is set up by single stores, whose requests
-  // are granted and released before the pair.
+  // Merged pairs under seq_only, one store of each a line from the last line and the other two
+  // lines away or on the last line, in both orders and both directions. Each stream is set up by
+  // single stores, whose requests are granted and released before the pair.
   task automatic seq_only_pairs();
     spf_cfg_t c = CFG_DEFAULT;
     longint page;
@@ -3105,13 +3105,13 @@ module spf_tb;
           what = "stream at line 39, stride -1, then 38 and 38 as a merged pair under seq_only";
           pair[0] = store_at(0, line_of(page, 38), cyc + 2);
           pair[1] = store_at(1, line_of(page, 38), cyc + 2);
-          expected = '{41, 42, 38, 37, 36, 35, 37};
+          expected = '{41, 42, 38, 37, 36, 35, 34, 33};
         end
         default: begin
           what = "stream at line 39, stride -1, then 39 and 38 as a merged pair under seq_only";
           pair[0] = store_at(0, line_of(page, 39), cyc + 2);
           pair[1] = store_at(1, line_of(page, 38), cyc + 2);
-          expected = '{41, 42, 38, 37, 38, 37, 36, 35};
+          expected = '{41, 42, 38, 37, 36, 35, 34, 33};
         end
       endcase
       wait_stores_idle(10);
@@ -3158,6 +3158,364 @@ module spf_tb;
     finish_test();
   endtask
 
+  // Repeated lines under seq_only
+
+  // Lets the requests of the stores so far leave and be granted, then snoops every pending line away
+  task automatic settle_requests();
+    wait_stores_idle(10);
+    wait_request_quiet(30, 1000);
+    while (model.inflight.size() != 0 || grant_queue.size() != 0)
+      tick();
+    release_pending();
+  endtask
+
+  // Single stores on lane 0, four cycles apart and after those given before, so that the
+  // candidate queue never fills
+  longint train_next = 0;
+
+  task automatic train_lines(longint page, int lines[$]);
+    if (train_next < cyc + 2)
+      train_next = cyc + 2;
+    foreach (lines[i]) begin
+      void'(store_at(0, line_of(page, lines[i]), train_next));
+      train_next += 4;
+    end
+  endtask
+
+  function automatic void expect_pair(int first, int second, string what);
+    if (store_accepted[first] != store_accepted[second])
+      fail($sformatf("%s: the pair was split, lane 0 at %0d and lane 1 at %0d", what, store_accepted[first],
+                     store_accepted[second]));
+  endfunction
+
+  // Stores given one a cycle must have been accepted one a cycle, or the case did not run as meant
+  function automatic void expect_back_to_back(int ids[$], string what);
+    for (int i = 1; i < ids.size(); i++)
+      if (store_accepted[ids[i]] != store_accepted[ids[i - 1]] + 1) begin
+        fail($sformatf("%s: stores %0d and %0d accepted %0d cycles apart, expected 1", what, i, i + 1,
+                       store_accepted[ids[i]] - store_accepted[ids[i - 1]]));
+        return;
+      end
+  endfunction
+
+  // Eight stores a line, as a store queue sends an 8-byte stream, from line first on for the given
+  // number of lines. On one lane every store has its own cycle. As merged pairs, lead stores go
+  // alone on lane 0 first, so that with one lead some pairs straddle two lines.
+  function automatic void byte_stream(int lane, longint page, int first, int step, int lines, int lead,
+                                      bit paired, longint from, ref int ids[$]);
+    int x[$];
+    int at = 0;
+    for (int i = 0; i < 8 * lines; i++)
+      x.push_back(first + step * (i / 8));
+    if (!paired) begin
+      foreach (x[i])
+        ids.push_back(store_at(lane, line_of(page, x[i]), from + i));
+      return;
+    end
+    for (int i = 0; i < lead; i++)
+      ids.push_back(store_at(0, line_of(page, x.pop_front()), from + at++));
+    while (x.size() >= 2) begin
+      ids.push_back(store_at(0, line_of(page, x.pop_front()), from + at));
+      ids.push_back(store_at(1, line_of(page, x.pop_front()), from + at));
+      at++;
+    end
+    if (x.size() > 0)
+      ids.push_back(store_at(0, line_of(page, x.pop_front()), from + at));
+  endfunction
+
+  // Eight stores a line under seq_only. A repeated line keeps a stream of stride one line, so
+  // the stream gains confidence once a line and runs ahead up to the distance.
+  task automatic repeated_line_streams();
+    spf_cfg_t c = CFG_DEFAULT;
+    longint page;
+    int ids[$];
+    int mark;
+    int expected[$];
+    string what;
+
+    c.threshold = 2;
+    c.distance = 8;
+    apply_config(c);
+    if (!seq_only_written)
+      write_seq_only(1'b1);
+    release_pending();
+    model.strict_sequence = 1'b1;
+
+    // one lane, ascending and descending
+    page = fresh_page(0);
+    mark = l2_log.size();
+    byte_stream(0, page, 8, 1, 8, 0, 1'b0, cyc + 4, ids);
+    settle_requests();
+    what = "eight stores a line on lane 0, lines 8 to 15, threshold 2, under seq_only";
+    expect_back_to_back(ids, what);
+    expected = '{11, 12, 13, 14, 15, 16, 17, 18, 19, 20, 21, 22, 23};
+    expect_page_requests(page, mark, expected, what);
+
+    page = fresh_page(1);
+    mark = l2_log.size();
+    ids.delete();
+    byte_stream(1, page, 50, -1, 8, 0, 1'b0, cyc + 4, ids);
+    settle_requests();
+    what = "eight stores a line on lane 1, lines 50 down to 43, threshold 2, under seq_only";
+    expect_back_to_back(ids, what);
+    expected = '{46, 45, 44, 43, 42, 41, 40, 39, 38, 37, 36, 35};
+    expect_page_requests(page, mark, expected, what);
+
+    // merged pairs, each on one line, and with one lead store so that every fourth pair
+    // straddles two lines
+    page = fresh_page(0);
+    mark = l2_log.size();
+    ids.delete();
+    byte_stream(0, page, 40, 1, 8, 1, 1'b1, cyc + 4, ids);
+    settle_requests();
+    what = "eight stores a line as merged pairs, one lead store, lines 40 to 47, threshold 2, under seq_only";
+    for (int i = 1; i + 1 < ids.size(); i += 2)
+      expect_pair(ids[i], ids[i + 1], what);
+    expected = '{43, 44, 45, 46, 47, 48, 49, 50, 51, 52, 53, 54, 55};
+    expect_page_requests(page, mark, expected, what);
+
+    c.threshold = 3;
+    apply_config(c);
+    page = fresh_page(1);
+    mark = l2_log.size();
+    ids.delete();
+    byte_stream(0, page, 20, 1, 8, 0, 1'b1, cyc + 4, ids);
+    settle_requests();
+    what = "eight stores a line as merged pairs, lines 20 to 27, threshold 3, under seq_only";
+    for (int i = 0; i + 1 < ids.size(); i += 2)
+      expect_pair(ids[i], ids[i + 1], what);
+    expected = '{24, 25, 26, 27, 28, 29, 30, 31, 32, 33, 34, 35};
+    expect_page_requests(page, mark, expected, what);
+    model.strict_sequence = 1'b0;
+  endtask
+
+  // Streams of stride 3 and of one line, trained before seq_only is set, then stores on their last
+  // lines under the bit: single stores, merged pairs, a pair in different halves with lane 0 in
+  // half 1 and a merged pair on one of its entries in the next cycle, and a merged pair that
+  // opens a stream over a stride-3 victim way. Threshold 0 and distance 8 throughout, degree 2
+  // for the setup and the single stores, degree 1 for the pairs so that the queue never fills.
+  task automatic repeated_line_restarts();
+    spf_cfg_t c = CFG_DEFAULT;
+    longint page_b1 = fresh_page(0);
+    longint page_b2 = fresh_page(1);
+    longint page_e = fresh_page(0);
+    longint page_d[6];
+    longint victim = fresh_page(1);
+    longint newer = victim + 128;
+    longint opened = victim + 256;
+    int half_d[6] = '{1, 0, 1, 0, 1, 0};
+    int ids[$];
+    int mark;
+    int expected[$];
+    string what;
+
+    foreach (page_d[i])
+      page_d[i] = fresh_page(half_d[i]);
+    c.threshold = 0;
+    c.distance = 8;
+    c.degree2 = 1'b1;
+    apply_config(c);
+    if (seq_only_written)
+      write_seq_only(1'b0);
+    release_pending();
+    model.strict_sequence = 1'b1;
+
+    // setup without the bit
+    train_lines(page_b1, '{10, 13, 16});
+    train_lines(page_b2, '{40, 37, 34});
+    settle_requests();
+    train_lines(page_e, '{26, 23, 20});
+    train_lines(page_d[0], '{2, 5, 8});
+    train_lines(page_d[1], '{30, 33, 36});
+    settle_requests();
+    train_lines(page_d[2], '{44, 47, 50});
+    train_lines(page_d[3], '{1, 4, 7});
+    train_lines(page_d[4], '{20, 21});
+    train_lines(page_d[5], '{60, 59});
+    settle_requests();
+    train_lines(victim, '{10, 13, 16});
+    settle_requests();
+    train_lines(newer, '{40});
+    settle_requests();
+
+    write_seq_only(1'b1);
+    mark = l2_log.size();
+
+    // a merged pair on the last line but 15 of a stride -3 stream
+    ids.delete();
+    ids.push_back(store_at(0, line_of(page_e, 5), cyc + 2));
+    ids.push_back(store_at(1, line_of(page_e, 5), cyc + 2));
+    settle_requests();
+    what = "stream at line 20, stride -3, then 5 and 5 as a merged pair under seq_only, threshold 0, degree 2";
+    expect_pair(ids[0], ids[1], what);
+    expected = '{4, 3, 2, 1};
+    expect_page_requests(page_e, mark, expected, what);
+
+    // stride-3 streams that see their last line, that line again and then one line on
+    train_lines(page_b1, '{16, 16, 17});
+    train_lines(page_b2, '{34, 34, 33});
+    settle_requests();
+    expected = '{17, 18, 19, 20, 21, 22};
+    expect_page_requests(page_b1, mark, expected, "stream at line 16, stride 3, then 16, 16 and 17 under seq_only");
+    expected = '{33, 32, 31, 30, 29, 28};
+    expect_page_requests(page_b2, mark, expected, "stream at line 34, stride -3, then 34, 34 and 33 under seq_only");
+
+    c.degree2 = 1'b0;
+    apply_config(c);
+
+    // Each round: a pair in different halves, then a merged pair on each entry in the next two
+    // cycles. Round 0 has lane 0 in half 1 on stride-3 streams, round 1 merged pairs first on
+    // stride-3 streams and lane 0 in half 0 last, round 2 the same as round 0 on streams of one line.
+    for (int round = 0; round < 3; round++) begin
+      longint a = page_d[2 * round];
+      longint b = page_d[2 * round + 1];
+      int id[6];
+      longint from = cyc + 4;
+      case (round)
+        0: begin
+          id[0] = store_at(0, line_of(a, 8), from);
+          id[1] = store_at(1, line_of(b, 36), from);
+          id[2] = store_at(0, line_of(b, 36), from + 1);
+          id[3] = store_at(1, line_of(b, 37), from + 1);
+          id[4] = store_at(0, line_of(a, 8), from + 2);
+          id[5] = store_at(1, line_of(a, 8), from + 2);
+        end
+        1: begin
+          id[0] = store_at(0, line_of(a, 50), from);
+          id[1] = store_at(1, line_of(a, 50), from);
+          id[2] = store_at(0, line_of(b, 11), from + 1);
+          id[3] = store_at(1, line_of(b, 11), from + 1);
+          id[4] = store_at(0, line_of(b, 11), from + 2);
+          id[5] = store_at(1, line_of(a, 51), from + 2);
+        end
+        default: begin
+          id[0] = store_at(0, line_of(a, 21), from);
+          id[1] = store_at(1, line_of(b, 59), from);
+          id[2] = store_at(0, line_of(b, 59), from + 1);
+          id[3] = store_at(1, line_of(b, 58), from + 1);
+          id[4] = store_at(0, line_of(a, 21), from + 2);
+          id[5] = store_at(1, line_of(a, 40), from + 2);
+        end
+      endcase
+      settle_requests();
+      what = $sformatf("pairs in different halves and merged pairs in back-to-back cycles under seq_only, round %0d", round);
+      for (int i = 0; i < 6; i += 2)
+        if (store_accepted[id[i]] != store_accepted[id[i + 1]] || store_accepted[id[i]] != store_accepted[id[0]] + i / 2)
+          fail($sformatf("%s: pair %0d accepted at %0d and %0d, expected both at %0d", what, i / 2,
+                         store_accepted[id[i]], store_accepted[id[i + 1]], store_accepted[id[0]] + i / 2));
+      case (round)
+        0: begin
+          expected = '{9, 10, 11};
+          expect_page_requests(a, mark, expected, {what, ", stride 3 at line 8, then 8, then 8 and 8"});
+          expected = '{37, 38, 39};
+          expect_page_requests(b, mark, expected, {what, ", stride 3 at line 36, then 36, then 36 and 37"});
+        end
+        1: begin
+          expected = '{51, 52, 53};
+          expect_page_requests(a, mark, expected, {what, ", stride 3 at line 50, then 50 and 50, then 51"});
+          expected = '{12, 13, 14};
+          expect_page_requests(b, mark, expected, {what, ", stride 3 at line 7, then 11 and 11, then 11"});
+        end
+        default: begin
+          expected = '{25, 26, 41};
+          expect_page_requests(a, mark, expected, {what, ", stride 1 at line 21, then 21, then 21 and 40"});
+          expected = '{56, 55, 54};
+          expect_page_requests(b, mark, expected, {what, ", stride -1 at line 59, then 59, then 59 and 58"});
+        end
+      endcase
+    end
+
+    // A merged pair on one line of a new page takes the way of a stride-3 stream in its set. The
+    // second store meets the new entry's stride of one line and keeps it. The set's other stream
+    // must still hit, so a store on its last line asks for its frontier, 43, where a new entry
+    // would ask for 41.
+    ids.delete();
+    ids.push_back(store_at(0, line_of(opened, 30), cyc + 2));
+    ids.push_back(store_at(1, line_of(opened, 30), cyc + 2));
+    settle_requests();
+    what = "a new stream opened by 30 and 30 as a merged pair over a stride-3 victim under seq_only";
+    expect_pair(ids[0], ids[1], what);
+    expected = '{31, 32};
+    expect_page_requests(opened, mark, expected, what);
+    train_lines(newer, '{40});
+    settle_requests();
+    expected = '{43};
+    expect_page_requests(newer, mark, expected, "the set's other stream, stride 1 at line 40, then 40 after the new stream took the stride-3 way");
+    model.strict_sequence = 1'b0;
+  endtask
+
+  // A stride-3 stream stored on its last line every cycle while CTRL.seq_only is set. Before the
+  // crossing the stores run out the stride-3 candidates, and from the first store that meets the
+  // bit the stream restarts once and steps a line.
+  task automatic repeated_line_crossing();
+    spf_cfg_t c = CFG_DEFAULT;
+    longint page = fresh_page(0);
+    int ids[$];
+    int mark;
+    int expected[$];
+    longint from;
+    longint written;
+    longint settled;
+    string what = "stride 3 at line 16, then 16 every cycle across a CTRL write setting seq_only, then 17 and 18";
+
+    c.threshold = 0;
+    c.distance = 8;
+    c.degree2 = 1'b1;
+    apply_config(c);
+    if (seq_only_written)
+      write_seq_only(1'b0);
+    release_pending();
+    train_lines(page, '{10, 13, 16});
+    settle_requests();
+    mark = l2_log.size();
+    from = cyc + 4;
+    for (int i = 0; i < 160; i++)
+      ids.push_back(store_at(0, line_of(page, 16), from + i));
+    ids.push_back(store_at(0, line_of(page, 17), from + 160));
+    ids.push_back(store_at(0, line_of(page, 18), from + 161));
+    wait_until(from + 30);
+    seq_only_written = 1'b1;
+    apb_write(A_CTRL, ctrl_word(cfg_written));
+    written = cyc;
+    while (config_crossing)
+      tick();
+    settled = cyc;
+    settle_requests();
+    expect_back_to_back(ids, what);
+    if (store_accepted[ids[0]] >= written || store_accepted[ids[159]] <= settled + 20)
+      fail($sformatf("%s: the stores on line 16 ran from cycle %0d to %0d, not from before the write at %0d to well after the crossing at %0d",
+                     what, store_accepted[ids[0]], store_accepted[ids[159]], written, settled));
+    if (crossing_stores == 0)
+      fail($sformatf("%s: no store was trained while the new value crossed", what));
+    else
+      $display("%s: %0d stores trained in the crossing window", what, crossing_stores);
+    expected = '{28, 31, 34, 37, 40, 17, 18, 19, 20, 21, 22, 23, 24, 25, 26};
+    expect_page_requests(page, mark, expected, what);
+  endtask
+
+  // Stores on the last line under seq_only: 8-byte streams, restarts of stride-3 streams, pairs
+  // across the halves and a crossing of the bit with a store every cycle
+  task automatic test_repeated_line();
+    store_traffic = 1'b0;
+    snoop_traffic = 1'b0;
+    wait_stores_idle(4);
+    wait_snoops_idle();
+    l2_mode = L2_AUTO;
+    l2_latency_min = 20;
+    l2_latency_max = 20;
+    l2_status_pct = '{100, 0, 0, 0};
+    l2_reorder = 1'b0;
+    l2_replay_pct = 0;
+    l2_stray_pct = 0;
+    store_gap_pct = 0;
+    req_ready_pct = 100;
+    rsp_ready_pct = 100;
+    repeated_line_streams();
+    repeated_line_restarts();
+    repeated_line_crossing();
+    finish_test();
+  endtask
+
   // Runs one memory test with traffic offered throughout, and checks its result
   task automatic run_mbist(string what, bit inject = 1'b0, int macro = 0, int row = 0, bit apb_reset_during = 1'b0);
     logic [31:0] rdata;
@@ -3673,6 +4031,7 @@ module spf_tb;
       "config": test_config();
       "seq_only": test_seq_only();
       "seq_only_live": test_seq_only_live();
+      "repeated_line": test_repeated_line();
       "mbist": test_mbist();
       "workload": test_workload();
       "test_mode": test_test_mode();
