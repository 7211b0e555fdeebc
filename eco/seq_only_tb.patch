diff -ruN a/tb/spf_ref_model.sv b/tb/spf_ref_model.sv
--- a/tb/spf_ref_model.sv
+++ b/tb/spf_ref_model.sv
@@ -91,6 +91,7 @@
   class spf_ref_model;
 
     spf_cfg_t cfg;
+    bit       seq_only;
     bit       strict_sequence;
     longint   sweep_cycles;
     longint   now;
@@ -135,6 +136,7 @@
 
     function new();
       cfg = CFG_DEFAULT;
+      seq_only = 1'b0;
       sweep_cycles = 512;
       errors = 0;
       first_error = "";
@@ -333,9 +335,15 @@
         move_frontier(index, x + 1);
       end else begin
         index = base + way;
-        if (x != stream_last[index]) begin
-          stride = stream_stride[index];
-          delta = x - stream_last[index];
+        stride = stream_stride[index];
+        delta = x - stream_last[index];
+        if (seq_only && delta != 1 && delta != -1) begin
+          // far access at x with a one-line stride in the stream's direction
+          stream_stride[index] = stride < 0 ? -1 : 1;
+          stream_conf[index] = 0;
+          move_frontier(index, x + stream_stride[index]);
+          stream_last[index] = x;
+        end else if (x != stream_last[index]) begin
           if (delta == stride) begin
             if (stream_conf[index] < 7)
               stream_conf[index]++;
diff -ruN a/tb/spf_tb.sv b/tb/spf_tb.sv
--- a/tb/spf_tb.sv
+++ b/tb/spf_tb.sv
@@ -238,6 +238,12 @@
   spf_cfg_t cfg_written = CFG_DEFAULT;
   bit       throttle_free = 1'b1;
 
+  // CTRL.seq_only as written, and the lanes held while a new value crosses
+  bit     seq_only_written = 1'b0;
+  bit     lanes_closed = 1'b0;
+  bit     seq_only_crossing = 1'b0;
+  real    last_store_time = 0.0;
+
   // throttle check
   bit     throttle_check = 1'b0;
   longint throttle_from = 0;
@@ -514,6 +520,10 @@
 
   // configuration
 
+  function automatic logic [31:0] ctrl_word(spf_cfg_t c);
+    return (32'(seq_only_written) << 1) | 32'(c.enable);
+  endfunction
+
   function automatic logic [31:0] detect_word(spf_cfg_t c);
     return (32'(c.degree2) << 16) | (32'(c.distance) << 8) | 32'(c.threshold);
   endfunction
@@ -528,7 +538,7 @@
 
   task automatic write_config(spf_cfg_t c);
     if (c.enable != cfg_written.enable)
-      apb_write(A_CTRL, 32'(c.enable));
+      apb_write(A_CTRL, ctrl_word(c));
     if (detect_word(c) != detect_word(cfg_written))
       apb_write(A_DETECT, detect_word(c));
     if (throttle_word(c) != throttle_word(cfg_written))
@@ -541,7 +551,7 @@
   endtask
 
   task automatic expect_config(spf_cfg_t c, string what);
-    apb_expect(A_CTRL, 32'(c.enable), what);
+    apb_expect(A_CTRL, ctrl_word(c), what);
     apb_expect(A_DETECT, detect_word(c), what);
     apb_expect(A_THROTTLE, throttle_word(c), what);
     apb_expect(A_AGE, age_word(c), what);
@@ -564,6 +574,63 @@
     store_traffic = traffic;
   endtask
 
+  // Stores accepted from the given time on train under the new values
+  task automatic open_lanes_at(real settled, spf_cfg_t c, bit seq_only);
+    seq_only_crossing = 1'b1;
+    while (last_edge_time + 2.0 * period_ns < settled)
+      tick();
+    model.cfg = c;
+    model.seq_only = seq_only;
+    seq_only_crossing = 1'b0;
+    lanes_closed = 1'b0;
+  endtask
+
+  // CTRL.seq_only written with traffic going on. The lanes close four clk cycles before the write
+  // completes and open again once the new value has crossed, so every store trains under a known
+  // value while snoops, grants and requests go on.
+  task automatic write_seq_only(bit value);
+    seq_only_written = value;
+    fork
+      apb_write(A_CTRL, ctrl_word(cfg_written));
+      begin
+        @(posedge apb_penable);
+        #(pclk_ns - 0.5 - 4.0 * period_ns);
+        lanes_closed = 1'b1;
+      end
+    join
+    if (last_store_time >= apb_done_time)
+      fail("a store was accepted after the CTRL write had completed, before the new seq_only had crossed");
+    open_lanes_at(apb_done_time + 8.0 * period_ns + 4.0 * pclk_ns, cfg_written, value);
+  endtask
+
+  // An APB reset in mid-traffic. Whether the core takes the defaults while preset_n is still low
+  // depends on the number of configuration writes since the last APB reset, so the lanes close at
+  // least four clk cycles before preset_n falls. The APB side flips its update toggle in its first
+  // cycle out of reset, after its two-register synchronizer, and the defaults then take a
+  // configuration write's crossing time, so the lanes open 7 pclk and 8 clk cycles after preset_n
+  // rises.
+  task automatic apb_reset_live(int pclk_cycles);
+    real fallen;
+    real risen;
+    lanes_closed = 1'b1;
+    wait_cycles(4);
+    @(posedge pclk);
+    #(pclk_ns * 0.3);
+    preset_n = 1'b0;
+    fallen = $realtime;
+    repeat (pclk_cycles) @(posedge pclk);
+    #(pclk_ns * 0.6);
+    preset_n = 1'b1;
+    risen = $realtime;
+    cfg_written = CFG_DEFAULT;
+    seq_only_written = 1'b0;
+    if (last_store_time >= fallen)
+      fail("a store was accepted in the APB reset, before the defaults had crossed");
+    fork
+      open_lanes_at(risen + 7.0 * pclk_ns + 8.0 * period_ns, CFG_DEFAULT, 1'b0);
+    join_none
+  endtask
+
   task automatic read_counters(output longint value[20]);
     logic [31:0] rdata;
     int polls = 0;
@@ -621,6 +688,7 @@
     #(pclk_ns * 0.6);
     preset_n = 1'b1;
     cfg_written = CFG_DEFAULT;
+    seq_only_written = 1'b0;
   endtask
 
   // Everything accepted and not answered is cancelled, and the grants that the L2 still owes are stale
@@ -854,7 +922,10 @@
       item = lane1_queue.pop_front();
     store_accepted[item.id] = cyc;
     last_store_accept = cyc;
+    last_store_time = $realtime;
     stores_accepted_total++;
+    if (seq_only_crossing)
+      fail("a store was accepted while a new CTRL.seq_only was crossing to the core");
     if (data[ST_CACHEABLE] && model.maybe_filter_hit(line)) begin
       last_risky_store = cyc;
       if (window_on)
@@ -997,7 +1068,7 @@
     end
 
     if (take_st0 || !st0_valid) begin
-      if (lane0_queue.size() > 0 && lane0_queue[0].not_before <= cyc + 1 &&
+      if (lane0_queue.size() > 0 && !lanes_closed && lane0_queue[0].not_before <= cyc + 1 &&
           !(store_gap_pct > 0 && rng.chance(store_gap_pct))) begin
         st0_valid <= 1'b1;
         st0_data <= lane0_queue[0].data;
@@ -1006,7 +1077,7 @@
       end
     end
     if (take_st1 || !st1_valid) begin
-      if (lane1_queue.size() > 0 && lane1_queue[0].not_before <= cyc + 1 &&
+      if (lane1_queue.size() > 0 && !lanes_closed && lane1_queue[0].not_before <= cyc + 1 &&
           !(store_gap_pct > 0 && rng.chance(store_gap_pct))) begin
         st1_valid <= 1'b1;
         st1_data <= lane1_queue[0].data;
@@ -1192,6 +1263,44 @@
     wait_cycles(20);
   endtask
 
+  // Lines requested for one page since the given entry of the request log, in order
+  function automatic void expect_page_requests(longint page, int mark, int expected[$], string what);
+    int seen[$];
+    bit same;
+    string seen_text = "";
+    string expected_text = "";
+    for (int i = mark; i < l2_log.size(); i++)
+      if ((l2_log[i].line >> 6) == page)
+        seen.push_back(int'(l2_log[i].line & 63));
+    same = seen.size() == expected.size();
+    foreach (seen[i]) begin
+      seen_text = $sformatf("%s %0d", seen_text, seen[i]);
+      if (same && seen[i] != expected[i])
+        same = 1'b0;
+    end
+    foreach (expected[i])
+      expected_text = $sformatf("%s %0d", expected_text, expected[i]);
+    if (!same)
+      fail($sformatf("%s: lines%s requested, expected%s", what, seen.size() > 0 ? seen_text : " none",
+                     expected.size() > 0 ? expected_text : " none"));
+  endfunction
+
+  // Five stores of one stride on a fresh page. On the defaults the stream reaches confidence 2 at
+  // the fourth store and asks for the next line at the fourth and fifth; under seq_only it would
+  // restart at every store and ask for nothing.
+  task automatic expect_default_training(string what, int first = 1, int stride = 3);
+    longint page = fresh_page(0);
+    int mark = l2_log.size();
+    int expected[$];
+    expected.push_back(first + 5 * stride - stride);
+    expected.push_back(first + 5 * stride);
+    for (int i = 0; i < 5; i++)
+      void'(store_at(0, line_of(page, first + stride * i), cyc + 2 + 4 * i));
+    wait_stores_idle(10);
+    wait_request_quiet(30, 1000);
+    expect_page_requests(page, mark, expected, $sformatf("a stream of stride %0d %s", stride, what));
+  endtask
+
   // Gets requests in flight by storing again and again to one line, which emits two new lines each time
   task automatic make_requests(int wanted, int half, int timeout, bit must = 1'b1);
     longint page = fresh_page(half);
@@ -2277,7 +2386,7 @@
     apb_expect(A_MBIST_CTRL, 32'h0, "MBIST_CTRL at reset");
     apb_expect(A_SNAPSHOT, 32'h0, "SNAPSHOT at reset");
     apb_write(A_CTRL, 32'hffff_fffe);
-    apb_expect(A_CTRL, 32'h0, "CTRL unused bits");
+    apb_expect(A_CTRL, 32'h2, "CTRL unused bits");
     apb_write(A_DETECT, 32'hffff_ffff);
     apb_expect(A_DETECT, 32'h0001_3f07, "DETECT unused bits");
     apb_write(A_THROTTLE, 32'hffff_ffff);
@@ -2355,6 +2464,7 @@
       apb_reset(3);
       wait_cycles(80);
       model.cfg = CFG_DEFAULT;
+      model.seq_only = 1'b0;
       expect_config(CFG_DEFAULT, "configuration after the APB reset");
       new_streams();
       store_traffic = 1'b1;
@@ -2542,6 +2652,202 @@
     finish_test();
   endtask
 
+  // CTRL.seq_only: a DETECT write with bit 1 set, one-line steps on live streams, the bit set and
+  // cleared in mid-traffic, and the bit across a core reset and an APB reset
+  task automatic test_seq_only();
+    spf_cfg_t c = CFG_DEFAULT;
+    longint page[9];
+    int mark;
+    int expected[$];
+    // streams A, B and C at line 10 with stride +1, D at 20 with stride -1, E, F and H with stride
+    // 3, G at the page end and I with stride -3
+    int setup_stream[22] = '{0, 0, 1, 1, 2, 2, 3, 3, 4, 4, 4, 5, 5, 5, 6, 6, 6, 7, 7, 8, 8, 8};
+    int setup_x[22] = '{9, 10, 9, 10, 9, 10, 21, 20, 1, 4, 7, 1, 4, 7, 1, 4, 7, 60, 61, 40, 37, 34};
+    // under the bit: deltas of +2, -2 and +15, -15 with stride -1, +3 and 0 with stride 3, -1
+    // with stride 3, a restart whose frontier leaves the page, -3 with stride -3, a match, and 0
+    // with stride -1
+    int bit_stream[13] = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 0, 4, 3, 7};
+    int bit_x[13] = '{12, 8, 25, 5, 10, 7, 6, 59, 31, 13, 13, 5, 63};
+    // bit clear again: the restarted streams take any stride
+    int clear_stream[3] = '{4, 4, 0};
+    int clear_x[3] = '{16, 19, 15};
+    // at most three lines of the setup share a pending set
+    int half[9] = '{0, 1, 0, 1, 1, 0, 1, 0, 0};
+
+    // DETECT written with bit 1 set leaves seq_only at 0, and strided streams still train
+    release_pending();
+    apply_config(CFG_DEFAULT);
+    apb_expect(A_DETECT, 32'h0000_0802, "DETECT written with bit 1 set");
+    apb_expect(A_CTRL, 32'h0000_0001, "CTRL after DETECT was written with bit 1 set");
+    model.strict_sequence = 1'b1;
+    expect_default_training("after DETECT was written with bit 1 set");
+    expect_default_training("after DETECT was written with bit 1 set", 50, -2);
+
+    // one-line steps on streams trained before the bit, with threshold 0 and degree 2
+    c.threshold = 0;
+    c.degree2 = 1'b1;
+    apply_config(c);
+    l2_mode = L2_AUTO;
+    l2_latency_min = 20;
+    l2_latency_max = 20;
+    release_pending();
+    foreach (page[i])
+      page[i] = fresh_page(half[i]);
+    foreach (setup_x[i])
+      void'(store_at(i % 2, line_of(page[setup_stream[i]], setup_x[i]), cyc + 2 + 4 * i));
+    wait_stores_idle(10);
+    wait_request_quiet(30, 1000);
+    while (model.inflight.size() != 0 || grant_queue.size() != 0)
+      tick();
+    release_pending();
+    mark = l2_log.size();
+    // A repeated line restarts its stream under seq_only, and the block drops the lines that the
+    // restart asks for again, since it holds them already. From here the requests are checked page
+    // by page, not as one sequence of candidates.
+    model.strict_sequence = 1'b0;
+    write_seq_only(1'b1);
+    apb_expect(A_CTRL, 32'h0000_0003, "CTRL with seq_only set");
+    foreach (bit_x[i])
+      void'(store_at(i % 2, line_of(page[bit_stream[i]], bit_x[i]), cyc + 2 + 6 * i));
+    wait_stores_idle(10);
+    write_seq_only(1'b0);
+    apb_expect(A_CTRL, 32'h0000_0001, "CTRL with seq_only cleared");
+    foreach (clear_x[i])
+      void'(store_at(i % 2, line_of(page[clear_stream[i]], clear_x[i]), cyc + 2 + 6 * i));
+    wait_stores_idle(10);
+    wait_request_quiet(30, 1000);
+    if (model.candidates.size() != 0)
+      fail($sformatf("seq_only steps: %0d candidates never requested", model.candidates.size()));
+    expected = '{13, 14, 15, 16, 17, 19};
+    expect_page_requests(page[0], mark, expected, "stream at line 10, stride +1, then 12 and 13 under seq_only and 15 without");
+    expected = '{9, 10};
+    expect_page_requests(page[1], mark, expected, "stream at line 10, stride +1, then 8 under seq_only");
+    expected = '{26, 27};
+    expect_page_requests(page[2], mark, expected, "stream at line 10, stride +1, then 25 under seq_only");
+    expected = '{4, 3};
+    expect_page_requests(page[3], mark, expected, "stream at line 20, stride -1, then 5 twice under seq_only");
+    expected = '{11, 12, 14, 15, 19, 22, 25, 28};
+    expect_page_requests(page[4], mark, expected, "stream of stride 3 at line 7, then 10 and 13 under seq_only and 16 and 19 without");
+    expected = '{8, 9};
+    expect_page_requests(page[5], mark, expected, "stream of stride 3 at line 7, then 7 again under seq_only");
+    expected = '{5, 4};
+    expect_page_requests(page[6], mark, expected, "stream of stride 3 at line 7, then 6 under seq_only");
+    expected = '{60, 61};
+    expect_page_requests(page[7], mark, expected, "stream at line 61, stride +1, then 59 and 63 under seq_only");
+    expected = '{30, 29};
+    expect_page_requests(page[8], mark, expected, "stream of stride -3 at line 34, then 31 under seq_only");
+    model.strict_sequence = 1'b0;
+
+    // the bit set and cleared in mid-traffic, the streams going on across every change
+    c = CFG_DEFAULT;
+    c.threshold = 1;
+    c.distance = 6;
+    c.degree2 = 1'b1;
+    apply_config(c);
+    l2_latency_min = 10;
+    l2_latency_max = 80;
+    l2_status_pct = '{85, 5, 5, 5};
+    l2_reorder = 1'b1;
+    l2_replay_pct = 3;
+    l2_stray_pct = 2;
+    store_gap_pct = 20;
+    req_ready_pct = 80;
+    rsp_ready_pct = 85;
+    snoop_rate_pct = 40;
+    collect_targets = 1'b1;
+    new_streams();
+    store_traffic = 1'b1;
+    snoop_traffic = 1'b1;
+    for (int round = 0; round < 4; round++) begin
+      wait_cycles(500);
+      if (round == 2) begin
+        c.threshold = 0;
+        c.distance = 4;
+        apply_config(c);
+      end
+      write_seq_only(round % 2 == 0);
+    end
+    wait_cycles(500);
+    l2_status_pct = '{100, 0, 0, 0};
+    l2_reorder = 1'b0;
+    l2_replay_pct = 0;
+    l2_stray_pct = 0;
+    test_seq_only_resets();
+    finish_test();
+  endtask
+
+  // CTRL.seq_only across a core reset alone and an APB reset alone, both in mid-traffic
+  task automatic test_seq_only_resets();
+    spf_cfg_t c = CFG_DEFAULT;
+    longint page;
+    int first[2];
+    int mark;
+    int expected[$];
+    c.threshold = 0;
+    c.degree2 = 1'b1;
+    apply_config(c);
+    l2_mode = L2_AUTO;
+    l2_latency_min = 10;
+    l2_latency_max = 60;
+    store_gap_pct = 20;
+    req_ready_pct = 90;
+    rsp_ready_pct = 90;
+    snoop_rate_pct = 40;
+    new_streams();
+    store_traffic = 1'b1;
+    snoop_traffic = 1'b1;
+    wait_cycles(400);
+    write_seq_only(1'b1);
+    wait_cycles(600);
+
+    // The core keeps the bit over its own reset. A merged pair of lines 10 and 12 waits through
+    // the reset, and lane 1's store restarts the new stream at 12.
+    store_traffic = 1'b0;
+    snoop_traffic = 1'b0;
+    page = fresh_page(0);
+    fork
+      core_reset(6, 1'b0);
+      begin
+        wait (rst_n == 1'b0);
+        wait_cycles(2);
+        first[0] = store_at(0, line_of(page, 10), 0);
+        first[1] = store_at(1, line_of(page, 12), 0);
+      end
+    join
+    mark = l2_log.size();
+    wait_cycles(20);
+    if (store_accepted[first[0]] != store_accepted[first[1]] || store_accepted[first[0]] - last_reset_edge < 4 ||
+        store_accepted[first[0]] - last_reset_edge > 16)
+      fail($sformatf("the pair waiting through the core reset was accepted %0d and %0d edges after it",
+                     store_accepted[first[0]] - last_reset_edge, store_accepted[first[1]] - last_reset_edge));
+    wait_request_quiet(30, 1000);
+    expected = '{11, 12, 13, 14};
+    expect_page_requests(page, mark, expected, "lines 10 and 12 as a pair in the first cycle after a core reset under seq_only");
+    expect_config(c, "configuration after a core reset with seq_only set");
+    foreach (l2_stale[i])
+      grant_at(l2_stale[i].tag, l2_stale[i].line, rng.below(4), cyc + rng.range(1, 200), 1'b0);
+    l2_stale.delete();
+    new_streams();
+    store_traffic = 1'b1;
+    snoop_traffic = 1'b1;
+    wait_cycles(600);
+
+    // An APB reset clears the bit, with an access in its first cycle out of reset
+    apb_reset_live(4);
+    apb_expect(A_CTRL, 32'h0000_0001, "CTRL right after an APB reset with seq_only set");
+    expect_config(CFG_DEFAULT, "configuration after an APB reset with seq_only set");
+    while (lanes_closed)
+      tick();
+    wait_cycles(300);
+    drain();
+    release_pending();
+    expect_default_training("after an APB reset cleared seq_only");
+    new_streams();
+    store_traffic = 1'b1;
+    snoop_traffic = 1'b1;
+    wait_cycles(400);
+  endtask
+
   // Runs one memory test with traffic offered throughout, and checks its result
   task automatic run_mbist(string what, bit inject = 1'b0, int macro = 0, int row = 0, bit apb_reset_during = 1'b0);
     logic [31:0] rdata;
@@ -2591,6 +2897,7 @@
         tick();
       apb_reset(3);
       model.cfg = CFG_DEFAULT;
+      model.seq_only = 1'b0;
       apb_read(A_MBIST_CTRL, rdata);
       if (!rdata[0])
         fail($sformatf("%s: MBIST_CTRL not busy after an APB reset in the middle of the test", what));
@@ -2758,6 +3065,7 @@
       // test mode with scan_en low changes nothing at the ports
       #(period_ns * (0.2 + 0.6 * real'(rng.below(100)) / 100.0));
       test_mode = 1'b1;
+      write_seq_only(1'b1);
       wait_cycles(800);
       if (round == 0) begin
         run_mbist("memory BIST in test mode", 1'b1, 5, 17);
@@ -2870,7 +3178,9 @@
       rst_n = 1'b1;
     end
     cfg_written = CFG_DEFAULT;
+    seq_only_written = 1'b0;
     model.cfg = CFG_DEFAULT;
+    model.seq_only = 1'b0;
     throttle_free = 1'b1;
     req_ready_pct = 100;
     rsp_ready_pct = 100;
@@ -2892,6 +3202,7 @@
                        store_accepted[first_st] - offered, snoop_accepted[first_snp] - offered));
       foreach (stale[i])
         grant_at(stale[i].tag, stale[i].line, rng.below(4), cyc + rng.range(1, 300), 1'b0);
+      expect_default_training("after test mode, the core reset ending first");
     end else begin
       // nothing offered yet: defaults, zero counters, then the stale grants, all stray
       wait_cycles(4);
@@ -2908,6 +3219,7 @@
       if (value[C_GRANTS] != stale.size() || value[C_STRAY] != stale.size())
         fail($sformatf("%0d grants and %0d stray after %0d stale grants following test mode", value[C_GRANTS],
                        value[C_STRAY], stale.size()));
+      expect_default_training("after test mode, the APB reset ending first");
     end
     $display("test mode round %0d: %0d requests in flight, %0d lines pending and %0d grants owed when scan_en rose, %0d stale grants sent",
              round, in_flight, held_lines, owed, stale.size());
@@ -3045,6 +3357,7 @@
         finish_test();
       end
       "config": test_config();
+      "seq_only": test_seq_only();
       "mbist": test_mbist();
       "workload": test_workload();
       "test_mode": test_test_mode();
