diff -ruN a/rtl/cps_config.sv b/rtl/cps_config.sv
--- a/rtl/cps_config.sv
+++ b/rtl/cps_config.sv
@@ -58,11 +58,15 @@
   input  logic [1:0]              framing_error,
   input  logic [2:0]              staging_corrected [2],
   input  logic [2:0]              staging_uncorrectable [2],
-  input  logic [CREDIT_BANKS-1:0] clamp_event
+  input  logic [CREDIT_BANKS-1:0] clamp_event,
+  input  logic [CREDIT_BANKS-1:0][15:0] drop_count
 );
 
   localparam logic [1:0] KIND_CONFIG = 2'd1;
 
+  // Status counters: twelve here, then one a credit bank in the engine
+  localparam int COUNTERS = 12 + CREDIT_BANKS;
+
   localparam logic [3:0] OP_WRITE_CONTEXT = 4'd1;
   localparam logic [3:0] OP_READ_CONTEXT = 4'd2;
   localparam logic [3:0] OP_WRITE_CREDIT = 4'd3;
@@ -98,7 +102,7 @@
       OP_READ_CONTEXT: fields_ok = 1'b1;
       OP_WRITE_CREDIT: fields_ok = 1'b1;
       OP_READ_CREDIT: fields_ok = 1'b1;
-      OP_READ_STATUS: fields_ok = counter_q[newest] <= 8'd11;
+      OP_READ_STATUS: fields_ok = counter_q[newest] < 8'(COUNTERS);
       OP_WRITE_MASK: fields_ok = 1'b1;
       default: fields_ok = 1'b0;
     endcase
@@ -198,7 +202,7 @@
   logic        release_q;
   logic [6:0]  slot_q;
   logic [63:0] value_q;
-  logic [15:0] status [12];
+  logic [15:0] status [COUNTERS];
   logic [15:0] status_read;
 
   assign dec_config = dec_valid & dec_kind == KIND_CONFIG;
@@ -300,10 +304,10 @@
     end
   end
 
-  // Counter numbers above 11 are refused when the packet is decided
+  // Counter numbers beyond the last are refused when the packet is decided
   always_comb begin
     status_read = '0;
-    for (int n = 0; n < 12; n++) begin
+    for (int n = 0; n < COUNTERS; n++) begin
       if (counter_q[head_q] == 8'(n)) begin
         status_read = status[n];
       end
@@ -378,4 +382,8 @@
     assign status[n] = total_q;
   end
 
+  for (genvar bank = 0; bank < CREDIT_BANKS; bank++) begin : g_drops
+    assign status[12 + bank] = drop_count[bank];
+  end
+
 endmodule
diff -ruN a/rtl/cps_credit_accumulator.sv b/rtl/cps_credit_accumulator.sv
--- a/rtl/cps_credit_accumulator.sv
+++ b/rtl/cps_credit_accumulator.sv
@@ -26,7 +26,11 @@
   output logic [CREDIT_BANKS-1:0][16:0]           take_amount,
 
   // entries holding returned credits
-  output logic [CREDIT_BANKS-1:0][ENTRIES-1:0]    pending
+  output logic [CREDIT_BANKS-1:0][ENTRIES-1:0]    pending,
+
+  // window enables, and the returns dropped at disabled windows
+  input  logic [CREDIT_BANKS-1:0][ENTRIES-1:0]    enabled,
+  output logic [CREDIT_BANKS-1:0][15:0]           drop_count
 );
 
   localparam logic [16:0] AMOUNT_MAX = 17'h1ffff;
@@ -37,9 +41,17 @@
   logic [1:0][16:0] pin_count;
 
   // Read stage
+  logic [1:0]       arrived;
+  logic [1:0]       window_enabled;
   logic [1:0]       read_valid;
   logic [1:0][16:0] read_base;
 
+  // Drops, counted per bank
+  logic [1:0][CREDIT_BANKS-1:0] drop_hit;
+  logic [CREDIT_BANKS-1:0][1:0] bank_drops;
+  logic [CREDIT_BANKS-1:0][1:0] drop_event;
+  logic [CREDIT_BANKS-1:0][16:0] drop_sum;
+
   // Add stage
   logic [1:0]       add_clk;
   logic [1:0]       add_valid;
@@ -78,7 +90,16 @@
     assign bank  = pin_window[port][BANK_BITS-1:0];
     assign entry = pin_window[port][7:BANK_BITS];
 
-    assign read_valid[port] = pin_valid[port] & (pin_count[port] != 17'd0);
+    // Check the window's enable as each return arrives, so that every
+    // dropped return is counted once, also where the rows would have
+    // summed several of them
+    assign arrived[port]        = pin_valid[port] & (pin_count[port] != 17'd0);
+    assign window_enabled[port] = enabled[bank][entry];
+    assign read_valid[port]     = arrived[port] & window_enabled[port];
+
+    for (genvar target = 0; target < CREDIT_BANKS; target++) begin : drops
+      assign drop_hit[port][target] = arrived[port] & ~window_enabled[port] & (bank == BANK_BITS'(target));
+    end
 
     always_comb begin
       if (add_write[0] && add_window[0] == pin_window[port]) begin
@@ -181,4 +202,25 @@
     assign take_amount[bank] = stored[bank][take_entry[bank]];
   end
 
+  // Count the drops of each bank, saturating at 65,535. The counters have
+  // no clock gate, so that the late change adds no gate to the clock tree.
+  always_comb begin
+    for (int bank = 0; bank < CREDIT_BANKS; bank++) begin
+      bank_drops[bank] = 2'(drop_hit[0][bank]) + 2'(drop_hit[1][bank]);
+      drop_sum[bank]   = {1'b0, drop_count[bank]} + 17'(drop_event[bank]);
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      drop_event <= '0;
+      drop_count <= '0;
+    end else begin
+      drop_event <= bank_drops;
+      for (int bank = 0; bank < CREDIT_BANKS; bank++) begin
+        drop_count[bank] <= drop_sum[bank][16] ? 16'hffff : drop_sum[bank][15:0];
+      end
+    end
+  end
+
 endmodule
diff -ruN a/rtl/cps_credit_bank.sv b/rtl/cps_credit_bank.sv
--- a/rtl/cps_credit_bank.sv
+++ b/rtl/cps_credit_bank.sv
@@ -39,6 +39,9 @@
   input  logic [16:0]           take_amount,
   input  logic [ENTRIES-1:0]    pending,
 
+  // window enables, for the returns
+  output logic [ENTRIES-1:0]    enabled,
+
   // merge outcome
   output logic                  accept0,
   output logic                  accept1,
@@ -258,6 +261,12 @@
     end
   end
 
+  // Give every window's enable to the return accumulator. Mode bit 0 is
+  // the enable, set for closed and open, since configuration refuses mode 2.
+  for (genvar entry = 0; entry < ENTRIES; entry++) begin : enables
+    assign enabled[entry] = mode[entry][0];
+  end
+
   always_ff @(posedge clk) begin
     if (rst) begin
       r_valid <= 1'b0;
diff -ruN a/rtl/cps_credit_engine.sv b/rtl/cps_credit_engine.sv
--- a/rtl/cps_credit_engine.sv
+++ b/rtl/cps_credit_engine.sv
@@ -68,7 +68,10 @@
   output logic [36:0] cfg_result,
 
   // merges that clamped returned credits, one bit a bank
-  output logic [CREDIT_BANKS-1:0] clamp_event
+  output logic [CREDIT_BANKS-1:0] clamp_event,
+
+  // returns dropped at disabled windows, one counter a bank
+  output logic [CREDIT_BANKS-1:0][15:0] drop_count
 );
 
   localparam int BANK_BITS  = (CREDIT_BANKS == 2) ? 1 : (CREDIT_BANKS == 4) ? 2 : 3;
@@ -116,6 +119,7 @@
   logic [CREDIT_BANKS-1:0][ENTRY_BITS-1:0] take_entry;
   logic [CREDIT_BANKS-1:0][16:0]           take_amount;
   logic [CREDIT_BANKS-1:0][ENTRIES-1:0]    pending;
+  logic [CREDIT_BANKS-1:0][ENTRIES-1:0]    enabled;
   logic [CREDIT_BANKS-1:0]                 bank_accept0;
   logic [CREDIT_BANKS-1:0]                 bank_accept1;
   logic [CREDIT_BANKS-1:0][15:0]           bank_index0;
@@ -285,6 +289,7 @@
       .take_entry     (take_entry[bank]),
       .take_amount    (take_amount[bank]),
       .pending        (pending[bank]),
+      .enabled        (enabled[bank]),
       .accept0        (bank_accept0[bank]),
       .accept1        (bank_accept1[bank]),
       .index0         (bank_index0[bank]),
@@ -312,7 +317,9 @@
     .take_valid  (take_valid),
     .take_entry  (take_entry),
     .take_amount (take_amount),
-    .pending     (pending)
+    .pending     (pending),
+    .enabled     (enabled),
+    .drop_count  (drop_count)
   );
 
   // Keep the credit state after a configuration operation for its reply
diff -ruN a/rtl/cps_top.sv b/rtl/cps_top.sv
--- a/rtl/cps_top.sv
+++ b/rtl/cps_top.sv
@@ -128,6 +128,7 @@
   logic [15:0]  cfg_tail;
   logic [36:0]  cfg_result;
   logic [CREDIT_BANKS-1:0] clamp_event;
+  logic [CREDIT_BANKS-1:0][15:0] drop_count;
 
   // Decisions of the credit engine
   logic         dec_valid [2];
@@ -299,7 +300,8 @@
     .dec1_window (dec_window[1]),
     .dec1_index  (dec_index[1]),
     .cfg_result  (cfg_result),
-    .clamp_event (clamp_event)
+    .clamp_event (clamp_event),
+    .drop_count  (drop_count)
   );
 
   // Line stagings
@@ -483,7 +485,8 @@
     .framing_error         (framing_error),
     .staging_corrected     (staging_corrected),
     .staging_uncorrectable (staging_uncorrectable),
-    .clamp_event           (clamp_event)
+    .clamp_event           (clamp_event),
+    .drop_count            (drop_count)
   );
 
 endmodule
