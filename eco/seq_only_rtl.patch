diff -ruN a/rtl/spf_apb.sv b/rtl/spf_apb.sv
--- a/rtl/spf_apb.sv
+++ b/rtl/spf_apb.sv
@@ -105,6 +105,7 @@
   logic       detect_clk;
   logic       throttle_clk;
   logic       age_clk;
+  logic       held_seq_only;
   logic       held_enable;
   logic [2:0] held_threshold;
   logic [5:0] held_distance;
@@ -124,8 +125,10 @@
 
   always_ff @(posedge ctrl_clk) begin
     if (!apb_reset_n) begin
+      held_seq_only <= CFG_DEFAULT.seq_only;
       held_enable <= CFG_DEFAULT.enable;
     end else begin
+      held_seq_only <= apb_pwdata[1];
       held_enable <= apb_pwdata[0];
     end
   end
@@ -184,6 +187,7 @@
   end
 
   assign held = '{
+    seq_only: held_seq_only,
     enable: held_enable,
     threshold: held_threshold,
     distance: held_distance,
@@ -277,6 +281,7 @@
     end
     if (select_ctrl) begin
       read_word[0] = held_enable;
+      read_word[1] = held_seq_only;
     end
     if (select_detect) begin
       read_word[2:0] = held_threshold;
diff -ruN a/rtl/spf_detector.sv b/rtl/spf_detector.sv
--- a/rtl/spf_detector.sv
+++ b/rtl/spf_detector.sv
@@ -15,6 +15,7 @@
   input  logic [2:0]               threshold,
   input  logic [5:0]               distance,          // furthest candidate, in strides from x
   input  logic                     degree2,           // up to two candidates, else one
+  input  logic                     restart,           // hit taken as a far access (seq_only)
 
   // store
   input  logic                     hit,               // entry valid with the store's stream tag
@@ -51,8 +52,8 @@
   logic keep;
   logic restride;
 
-  assign same_line = delta_magnitude == '0;
-  assign near = delta_magnitude[5:4] == 2'b00;
+  assign same_line = (delta_magnitude == '0) & !restart;
+  assign near = (delta_magnitude[5:4] == 2'b00) & !restart;
   assign matching = near & !same_line & (delta_magnitude[3:0] == stride_in) & (delta_negative == descending_in);
 
   // A done frontier has left the page in the stride's direction, so it counts
diff -ruN a/rtl/spf_pkg.sv b/rtl/spf_pkg.sv
--- a/rtl/spf_pkg.sv
+++ b/rtl/spf_pkg.sv
@@ -72,6 +72,7 @@
 
   // configuration, held in the core domain
   typedef struct packed {
+    logic       seq_only;
     logic       enable;
     logic [2:0] threshold;
     logic [5:0] distance;
@@ -83,6 +84,7 @@
   } spf_cfg_t;
 
   localparam spf_cfg_t CFG_DEFAULT = '{
+    seq_only: 1'b0,
     enable: 1'b1,
     threshold: 3'd2,
     distance: 6'd8,
diff -ruN a/rtl/spf_tracker.sv b/rtl/spf_tracker.sv
--- a/rtl/spf_tracker.sv
+++ b/rtl/spf_tracker.sv
@@ -223,9 +223,11 @@
     return found;
   endfunction
 
-  assert property (@(posedge clk) disable iff (!reset_n || tables_clear)
+  // A scan_en cycle opens every clock gate and loses the table, so the checks
+  // rest until the reset that must follow it.
+  assert property (@(posedge clk) disable iff (!reset_n || tables_clear || scan_en)
     allocate |-> !line_in_use(valid_q, line_q, allocate_line));
-  assert property (@(posedge clk) disable iff (!reset_n || tables_clear) allocate |-> free_any);
+  assert property (@(posedge clk) disable iff (!reset_n || tables_clear || scan_en) allocate |-> free_any);
 
   // events
   assign grants_received = fill_q;
diff -ruN a/rtl/spf_train.sv b/rtl/spf_train.sv
--- a/rtl/spf_train.sv
+++ b/rtl/spf_train.sv
@@ -118,6 +118,8 @@
   logic [1:0]              update_delta_negative;
   logic [1:0][5:0]         update_second_delta;
   logic [1:0]              update_second_delta_negative;
+  logic [1:0]              update_restart;
+  logic [1:0]              update_second_restart;
 
   logic [1:0]              write_active;
   logic [1:0][5:0]         write_set;
@@ -389,6 +391,10 @@
     update_second_delta <= lookup_second_delta;
     update_second_delta_negative <= lookup_second_delta_negative;
     for (int half = 0; half < 2; half++) begin
+      update_restart[half] <= cfg.seq_only & (lookup_delta[half] != 6'd1);
+      update_second_restart[half] <= cfg.seq_only & (lookup_second_delta[half] != 6'd1);
+    end
+    for (int half = 0; half < 2; half++) begin
       update_stride[half] <= lookup_word[half][SE_STRIDE_LSB +: 4];
       update_descending[half] <= lookup_word[half][SE_DESCENDING];
       update_confidence[half] <= lookup_word[half][SE_CONF_LSB +: 3];
@@ -400,6 +406,11 @@
   // The entry comes from the update registers, or from the write register
   // when the event ahead trained the same entry a cycle earlier. Its frontier
   // is walked up to four strides ahead for the first detector.
+  //
+  // Under seq_only a store that is not one line from the last line restarts
+  // its stream as a far access with a stride of one line. The decision is
+  // made at the lookup, so the update path only gains a gate, and the second
+  // store of a merged pair then always meets a stride of one line.
   logic [1:0][3:0]         entry_stride;
   logic [1:0]              entry_descending;
   logic [1:0][2:0]         entry_confidence;
@@ -424,6 +435,9 @@
         entry_steps[half] = update_steps[half];
         entry_walk[half] = {update_walk[half], 2'b00, update_frontier[half]};
       end
+      if (update_restart[half]) begin
+        entry_stride[half] = 4'd1;
+      end
     end
   end
 
@@ -455,6 +469,7 @@
       .threshold         (cfg.threshold),
       .distance          (cfg.distance),
       .degree2           (cfg.degree2),
+      .restart           (update_restart[half]),
       .hit               (update_hit[half]),
       .line              (update_line[half][5:0]),
       .delta_magnitude   (update_delta[half]),
@@ -483,6 +498,7 @@
       .threshold         (cfg.threshold),
       .distance          (cfg.distance),
       .degree2           (cfg.degree2),
+      .restart           (update_second_restart[half]),
       .hit               (1'b1),
       .line              (update_second),
       .delta_magnitude   (update_second_delta[half]),
