diff -ruN a/rtl/cps_config.sv b/rtl/cps_config.sv
--- a/rtl/cps_config.sv	2026-12-22 02:11:49.284579304 +0000
+++ b/rtl/cps_config.sv	2026-12-22 02:36:54.248521708 +0000
@@ -59,7 +59,8 @@
   input  logic [2:0]              staging_corrected [2],
   input  logic [2:0]              staging_uncorrectable [2],
   input  logic [CREDIT_BANKS-1:0] clamp_event,
-  input  logic [CREDIT_BANKS-1:0][15:0] drop_count
+  input  logic [CREDIT_BANKS-1:0][15:0] drop_count,
+  output logic [CREDIT_BANKS-1:0] drop_clear
 );
 
   localparam logic [1:0] KIND_CONFIG = 2'd1;
@@ -382,8 +383,11 @@
     assign status[n] = total_q;
   end
 
+  // A drop counter is cleared at the edge that takes it into value_q
   for (genvar bank = 0; bank < CREDIT_BANKS; bank++) begin : g_drops
     assign status[12 + bank] = drop_count[bank];
+    assign drop_clear[bank] = run_q == RUN_IDLE & dec_config & op_q[head_q] == OP_READ_STATUS
+                            & counter_q[head_q] == 8'(12 + bank);
   end
 
 endmodule
diff -ruN a/rtl/cps_credit_accumulator.sv b/rtl/cps_credit_accumulator.sv
--- a/rtl/cps_credit_accumulator.sv	2026-12-22 02:11:49.282992800 +0000
+++ b/rtl/cps_credit_accumulator.sv	2026-12-22 02:36:54.248477335 +0000
@@ -30,6 +30,7 @@
 
   // window enables, and the returns dropped at disabled windows
   input  logic [CREDIT_BANKS-1:0][ENTRIES-1:0]    enabled,
+  input  logic [CREDIT_BANKS-1:0]                 drop_clear,
   output logic [CREDIT_BANKS-1:0][15:0]           drop_count
 );
 
@@ -52,6 +53,10 @@
   logic [CREDIT_BANKS-1:0][1:0] drop_event;
   logic [CREDIT_BANKS-1:0][16:0] drop_sum;
 
+  // The count as it would be without the clear, reset included, kept as a
+  // net of its own so that the metal-only change can take it from the layout
+  (* keep *) logic [CREDIT_BANKS-1:0][15:0] drop_next;
+
   // Add stage
   logic [1:0]       add_clk;
   logic [1:0]       add_valid;
@@ -204,22 +209,26 @@
 
   // Count the drops of each bank, saturating at 65,535. The counters have
   // no clock gate, so that the late change adds no gate to the clock tree.
+  // A read clears a counter to the drops of its own cycle, which the reply
+  // does not hold.
   always_comb begin
     for (int bank = 0; bank < CREDIT_BANKS; bank++) begin
       bank_drops[bank] = 2'(drop_hit[0][bank]) + 2'(drop_hit[1][bank]);
       drop_sum[bank]   = {1'b0, drop_count[bank]} + 17'(drop_event[bank]);
+      drop_next[bank]  = rst ? 16'h0 : drop_sum[bank][16] ? 16'hffff : drop_sum[bank][15:0];
     end
   end
 
+  // The counters take their reset from drop_next, so that the clear is the
+  // last select before them
   always_ff @(posedge clk) begin
     if (rst) begin
       drop_event <= '0;
-      drop_count <= '0;
     end else begin
       drop_event <= bank_drops;
-      for (int bank = 0; bank < CREDIT_BANKS; bank++) begin
-        drop_count[bank] <= drop_sum[bank][16] ? 16'hffff : drop_sum[bank][15:0];
-      end
+    end
+    for (int bank = 0; bank < CREDIT_BANKS; bank++) begin
+      drop_count[bank] <= drop_clear[bank] & !rst ? 16'(drop_event[bank]) : drop_next[bank];
     end
   end
 
diff -ruN a/rtl/cps_credit_engine.sv b/rtl/cps_credit_engine.sv
--- a/rtl/cps_credit_engine.sv	2026-12-22 02:11:49.283240714 +0000
+++ b/rtl/cps_credit_engine.sv	2026-12-22 02:36:54.246768240 +0000
@@ -70,8 +70,10 @@
   // merges that clamped returned credits, one bit a bank
   output logic [CREDIT_BANKS-1:0] clamp_event,
 
-  // returns dropped at disabled windows, one counter a bank
-  output logic [CREDIT_BANKS-1:0][15:0] drop_count
+  // returns dropped at disabled windows, one counter a bank, and the
+  // counters cleared by a read
+  output logic [CREDIT_BANKS-1:0][15:0] drop_count,
+  input  logic [CREDIT_BANKS-1:0] drop_clear
 );
 
   localparam int BANK_BITS  = (CREDIT_BANKS == 2) ? 1 : (CREDIT_BANKS == 4) ? 2 : 3;
@@ -319,6 +321,7 @@
     .take_amount (take_amount),
     .pending     (pending),
     .enabled     (enabled),
+    .drop_clear  (drop_clear),
     .drop_count  (drop_count)
   );
 
diff -ruN a/rtl/cps_top.sv b/rtl/cps_top.sv
--- a/rtl/cps_top.sv	2026-12-22 02:11:49.283296920 +0000
+++ b/rtl/cps_top.sv	2026-12-22 02:36:54.246949621 +0000
@@ -129,6 +129,7 @@
   logic [36:0]  cfg_result;
   logic [CREDIT_BANKS-1:0] clamp_event;
   logic [CREDIT_BANKS-1:0][15:0] drop_count;
+  logic [CREDIT_BANKS-1:0] drop_clear;
 
   // Decisions of the credit engine
   logic         dec_valid [2];
@@ -301,7 +302,8 @@
     .dec1_index  (dec_index[1]),
     .cfg_result  (cfg_result),
     .clamp_event (clamp_event),
-    .drop_count  (drop_count)
+    .drop_count  (drop_count),
+    .drop_clear  (drop_clear)
   );
 
   // Line stagings
@@ -486,7 +488,8 @@
     .staging_corrected     (staging_corrected),
     .staging_uncorrectable (staging_uncorrectable),
     .clamp_event           (clamp_event),
-    .drop_count            (drop_count)
+    .drop_count            (drop_count),
+    .drop_clear            (drop_clear)
   );
 
 endmodule
