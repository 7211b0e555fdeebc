--- a/rtl/spf_train.sv
+++ b/rtl/spf_train.sv
@@ -241,6 +241,8 @@
   logic [1:0]              lookup_delta_negative;
   logic [1:0][5:0]         lookup_second_delta;
   logic [1:0]              lookup_second_delta_negative;
+  logic [1:0]              lookup_kept;
+  logic [1:0][ENTRY_W-1:0] result_word;
 
   always_comb begin
     for (int half = 0; half < 2; half++) begin
@@ -253,8 +255,11 @@
       logic [1:0]       way_hit;
       logic [1:0][5:0]  way_delta;
       logic [1:0]       way_negative;
+      logic [1:0]       way_kept;
       logic [5:0]       line;
       logic [5:0]       chained_last;
+      logic [5:0]       chained_delta;
+      logic             chained_kept;
 
       line = lookup_line[half][5:0];
       for (int way = 0; way < 2; way++) begin
@@ -317,14 +322,29 @@
         way_delta[way] = way_negative[way] ? last - line : line - last;
       end
       chained_last = update_merge[half] ? update_second : update_line[half][5:0];
+      chained_delta = line < chained_last ? chained_last - line : line - chained_last;
       if (lookup_chained[half]) begin
         lookup_delta_negative[half] = line < chained_last;
-        lookup_delta[half] = lookup_delta_negative[half] ? chained_last - line : line - chained_last;
+        lookup_delta[half] = chained_delta;
       end else begin
         lookup_delta_negative[half] = way_negative[lookup_way[half]];
         lookup_delta[half] = way_delta[lookup_way[half]];
       end
 
+      // Stores kept under seq_only
+      // A store one line from the last line trains, and one on the last line
+      // leaves the entry as it is when the stride is one line. Both are found
+      // per way ahead of the way select. A chained entry takes the stride that
+      // the event ahead leaves, from its result in the update stage. Strides
+      // run from 1 to 15, so bits 3 to 1 alone tell a stride of one line.
+      for (int way = 0; way < 2; way++) begin
+        way_kept[way] = (way_delta[way][5:1] == 5'd0) &
+          (way_delta[way][0] | (view_word[way][SE_STRIDE_LSB + 1 +: 3] == 3'd0));
+      end
+      chained_kept = (chained_delta[5:1] == 5'd0) &
+        (chained_delta[0] | (result_word[half][SE_STRIDE_LSB + 1 +: 3] == 3'd0));
+      lookup_kept[half] = lookup_chained[half] ? chained_kept : way_kept[lookup_way[half]];
+
       lookup_second_delta_negative[half] = lookup_second < line;
       if (lookup_second_delta_negative[half]) begin
         lookup_second_delta[half] = line - lookup_second;
@@ -391,8 +411,8 @@
     update_second_delta <= lookup_second_delta;
     update_second_delta_negative <= lookup_second_delta_negative;
     for (int half = 0; half < 2; half++) begin
-      update_restart[half] <= cfg.seq_only & (lookup_delta[half] != 6'd1);
-      update_second_restart[half] <= cfg.seq_only & (lookup_second_delta[half] != 6'd1);
+      update_restart[half] <= cfg.seq_only & !lookup_kept[half];
+      update_second_restart[half] <= cfg.seq_only & (lookup_second_delta[half][5:1] != 5'd0);
     end
     for (int half = 0; half < 2; half++) begin
       update_stride[half] <= lookup_word[half][SE_STRIDE_LSB +: 4];
@@ -407,10 +427,11 @@
   // when the event ahead trained the same entry a cycle earlier. Its frontier
   // is walked up to four strides ahead for the first detector.
   //
-  // Under seq_only a store that is not one line from the last line restarts
-  // its stream as a far access with a stride of one line. The decision is
-  // made at the lookup, so the update path only gains a gate, and the second
-  // store of a merged pair then always meets a stride of one line.
+  // Under seq_only a store that is neither one line from the last line nor
+  // kept on it restarts its stream as a far access with a stride of one line.
+  // The decision is made at the lookup, so the update path only gains a gate.
+  // The first store of a merged pair then always leaves a stride of one line,
+  // so its second store restarts only when it is two lines or more away.
   logic [1:0][3:0]         entry_stride;
   logic [1:0]              entry_descending;
   logic [1:0][2:0]         entry_confidence;
@@ -522,7 +543,6 @@
   end
 
   // New entry
-  logic [1:0][ENTRY_W-1:0] result_word;
   logic [1:0][5:0]         result_steps;
 
   always_comb begin
