diff -ruN a/tb/cps_bench_pkg.sv b/tb/cps_bench_pkg.sv
--- a/tb/cps_bench_pkg.sv
+++ b/tb/cps_bench_pkg.sv
@@ -225,6 +225,8 @@
     int turn [CREDIT_BANKS];
     int replies_unstarted = 0;
     int unsigned last_reply_start = 0;
+    int unsigned answer_cycle [2][int];
+    int unsigned second_beat_cycle [2][int];
 
     // Monitor state
     bit in_reset = 1;
@@ -232,6 +234,7 @@
     int unsigned release_cycle = 0;
     bit ready_risen [2];
     bit init_done = 0;
+    int unsigned ready_cycle = 0;
     int unsigned reset_age = 0;
     int unsigned resets = 0;
     bit push_open [2];
@@ -250,6 +253,7 @@
     int replies = 0;
     int returns_applied = 0;
     int returns_ignored = 0;
+    int dropped_before = 0;
     int contended = 0;
     int meetings = 0;
     int merges = 0;
@@ -276,6 +280,7 @@
       for (int b = 0; b < CREDIT_BANKS; b++) turn[b] = 0;
       replies_unstarted = 0;
       last_reply_start = 0;
+      dropped_before += model.drops;
       model.reset();
     endfunction
 
@@ -309,11 +314,16 @@
       first_ready = pins.ing_ready[0] === 1'b1 && !init_done;
       if (first_ready) begin
         init_done = 1;
+        ready_cycle = c;
         $display("[%0d] initialization done", c);
       end
       observe_returns(c, first_ready);
       observe_ingress(c);
       observe_responses(c);
+
+      // A packet answered in this cycle sets the mode that judges returns
+      // from three cycles back on
+      if (c >= 3) model.judge(c - 3);
       observe_pushes(c);
       for (int p = 0; p < 2; p++) if (drive_push_credit[p] === 1'b1) push_credits[p]++;
       watch(c);
@@ -363,7 +373,7 @@
         end
         if (!valid) continue;
         if (init_done) begin
-          model.add_return(c, window, count);
+          model.take_return(c, window, count);
           returns_applied++;
         end else begin
           returns_ignored++;
@@ -431,6 +441,7 @@
           take_beat(open_line[p], 1, drive_ing_data[p], c);
           lines[open_line[p]].has_second = 1;
           lines[open_line[p]].second_cycle = c;
+          second_beat_cycle[p][lines[open_line[p]].tag] = c;
           if (lines[open_line[p]].kind == KIND_CONFIG) lines[open_line[p]].packet = config_fields(lines[open_line[p]].data);
           finish_line(open_line[p]);
           open_line[p] = -1;
@@ -506,6 +517,7 @@
           answered[p] = 0;
         end
         if (answered[p]) begin
+          answer_cycle[p][x[p].tag] = c;
           if (pins.rsp_tag[p] !== x[p].tag[15:0]) fail($sformatf("port %0d response tag %h, header tag %h was next", p, pins.rsp_tag[p], x[p].tag[15:0]));
           if (x[p].kind == KIND_CONFIG && !x[p].has_second && !x[p].broken) fail($sformatf("CONFIG tag %h answered before its second beat", x[p].tag[15:0]));
           else if (timed(x[p]) && c < earliest(x[p])) fail($sformatf("port %0d tag %h answered in cycle %0d after its first beat, before cycle %0d", p, x[p].tag[15:0], c - x[p].first_cycle, earliest(x[p]) - x[p].first_cycle));
@@ -625,6 +637,11 @@
         logic [63:0] values [$];
         if (line.packet.counter == STATUS_CLAMP) begin
           model.clamp_bounds(low, high);
+        end else if (line.packet.counter >= STATUS_DROPS) begin
+          // the reply holds every drop of a return three cycles back or earlier
+          if (c >= 3) model.judge(c - 3);
+          low = (c >= 3) ? model.status_until(line.packet.counter, c - 3) : 0;
+          high = low;
         end else begin
           low = model.status_until(line.packet.counter, line.second_cycle > 10 ? line.second_cycle - 10 : 0);
           high = model.status_until(line.packet.counter, c + 10);
@@ -1126,8 +1143,8 @@
     endfunction
 
     function void summary();
-      $display("summary: cycles %0d headers %0d accepted %0d rejected %0d pushed %0d (%0d, %0d) replies %0d returns %0d ignored %0d contended %0d meetings %0d merges %0d resets %0d credit states %0d",
-               cycle, headers, accepted, rejected, pushed, pushed_port[0], pushed_port[1], replies, returns_applied, returns_ignored, contended, meetings, merges, resets, uncertain);
+      $display("summary: cycles %0d headers %0d accepted %0d rejected %0d pushed %0d (%0d, %0d) replies %0d returns %0d ignored %0d dropped %0d contended %0d meetings %0d merges %0d resets %0d credit states %0d",
+               cycle, headers, accepted, rejected, pushed, pushed_port[0], pushed_port[1], replies, returns_applied, returns_ignored, dropped_before + model.drops, contended, meetings, merges, resets, uncertain);
       $display("FIGURE cycles %0d", cycle);
     endfunction
   endclass
diff -ruN a/tb/cps_ref_pkg.sv b/tb/cps_ref_pkg.sv
--- a/tb/cps_ref_pkg.sv
+++ b/tb/cps_ref_pkg.sv
@@ -4,7 +4,7 @@
 
   localparam int WINDOWS = 256;
   localparam int CREDIT_BANKS = 4;
-  localparam int STATUS_COUNTERS = 12;
+  localparam int STATUS_COUNTERS = 16;
   localparam int RETURN_LIMIT = 131071;
   localparam int STATUS_LIMIT = 65535;
 
@@ -32,6 +32,7 @@
   localparam int STATUS_CONFIG_REJECT = 7;
   localparam int STATUS_CORRECTED_STAGING = 8;
   localparam int STATUS_UNCORRECTABLE_STAGING = 10;
+  localparam int STATUS_DROPS = 12;
 
   localparam int MODE_DISABLED = 0;
   localparam int MODE_CLOSED = 1;
@@ -205,7 +206,7 @@
     case (packet.operation)
       OP_WRITE_CONTEXT: return packet.size <= 10 && packet.mode != 2;
       OP_READ_CONTEXT, OP_WRITE_CREDIT, OP_READ_CREDIT, OP_WRITE_MASK: return 1'b1;
-      OP_READ_STATUS: return packet.counter <= 11;
+      OP_READ_STATUS: return packet.counter < STATUS_COUNTERS;
       default: return 1'b0;
     endcase
   endfunction
@@ -233,6 +234,13 @@
     int amount;
   } return_t;
 
+  // A return at the pins, before the window's mode has judged it
+  typedef struct {
+    int unsigned cycle;
+    int window;
+    int amount;
+  } arrival_t;
+
   // One operation of a group decided on one window in one cycle
   typedef struct {
     int port;
@@ -264,6 +272,8 @@
     // Sized to a power of two: Verilator copies an element of a bounds-checked
     // array of queues before push_back, and the event is lost
     int unsigned status_stamps[16][$];
+    arrival_t arrivals[$];
+    int drops;
     logic [7:0] pending_mask[2];
     int state_limit;
     int widest;
@@ -292,6 +302,8 @@
         return_base[w] = 0;
       end
       for (int n = 0; n < STATUS_COUNTERS; n++) status_stamps[n].delete();
+      arrivals.delete();
+      drops = 0;
       pending_mask[0] = '0;
       pending_mask[1] = '0;
       widest = 1;
@@ -340,6 +352,9 @@
         low += lowest;
         high += highest;
       end
+
+      // Returns not yet judged may be applied and clamp, one event each at most
+      foreach (arrivals[i]) if (arrivals[i].amount > 0) high++;
       if (low > STATUS_LIMIT) low = STATUS_LIMIT;
       if (high > STATUS_LIMIT) high = STATUS_LIMIT;
     endfunction
@@ -353,6 +368,32 @@
       returns[window].push_back(entry);
     endfunction
 
+    // Take a return as it arrives. It is judged three cycles later, once
+    // every packet that can change the mode it meets has been answered.
+    function void take_return(int unsigned cycle, int window, int amount);
+      arrival_t entry;
+      entry.cycle = cycle;
+      entry.window = window;
+      entry.amount = amount;
+      arrivals.push_back(entry);
+    endfunction
+
+    // Judge the returns of cycle latest and earlier by the mode now in force:
+    // a return to a disabled window is dropped and counted in its bank
+    function void judge(int unsigned latest);
+      while (arrivals.size() > 0 && arrivals[0].cycle <= latest) begin
+        arrival_t entry;
+        entry = arrivals.pop_front();
+        if (entry.amount == 0) continue;
+        if (mode[entry.window] == MODE_DISABLED) begin
+          count_event(STATUS_DROPS + bank_of(entry.window), entry.cycle);
+          drops++;
+        end else begin
+          add_return(entry.cycle, entry.window, entry.amount);
+        end
+      end
+    endfunction
+
     // Absolute index of the first return of the window at or after cycle
     function int returns_before(int window, int unsigned cycle);
       int n;
@@ -712,6 +753,29 @@
     if (model.amount(7, 0, 2) != RETURN_LIMIT) failures++;
     model.counts_now(7, counts);
     if (counts.size() != 1 || counts[0] != 65536) failures++;
+
+    // returns to a disabled window are dropped and counted in its bank,
+    // returns of count 0 are neither, and a closed window takes its return
+    model.reset();
+    model.mode[6] = MODE_CLOSED;
+    model.take_return(50, 6, 3);
+    model.take_return(50, 10, 4);
+    model.take_return(50, 14, 0);
+    model.take_return(51, 2, 1);
+    model.take_return(52, 3, 1);
+    model.judge(51);
+    if (model.arrivals.size() != 1 || model.drops != 2) failures++;
+    if (model.status_until(STATUS_DROPS + 2, 51) != 2 || model.status_until(STATUS_DROPS + 2, 50) != 1) failures++;
+    if (model.status_until(STATUS_DROPS + 3, 60) != 0) failures++;
+    model.counts_now(6, counts);
+    if (counts.size() != 1 || counts[0] != 3) failures++;
+    model.counts_now(10, counts);
+    if (counts.size() != 1 || counts[0] != 0) failures++;
+
+    // a drop counter saturates
+    for (int n = 0; n < STATUS_LIMIT + 1; n++) model.take_return(100, 7, 1);
+    model.judge(100);
+    if (model.status_until(STATUS_DROPS + 3, 100) != STATUS_LIMIT) failures++;
     return failures;
   endfunction
 
diff -ruN a/tb/cps_runs_pkg.sv b/tb/cps_runs_pkg.sv
--- a/tb/cps_runs_pkg.sv
+++ b/tb/cps_runs_pkg.sv
@@ -451,13 +451,14 @@
       wait_idle();
       expect_pastes("disable", accepted_before, rejected_before, 0, 1, 0, 1);
 
-      phase("returns to a disabled window are applied");
+      phase("returns to a disabled window are dropped");
       expect_credit(50, 64, 5, 0);
       configure(50, page_of(50), 0, 50, MODE_DISABLED, 20, 6);
       wait_responses();
       return_at(0, 50, 3, cycle + 2);
       tick(6);
-      expect_credit(50, 23, 6, 0);
+      expect_credit(50, 20, 6, 0);
+      expect_status(STATUS_DROPS + 2, 1);
 
       phase("size and count written back to back, pastes at once");
       configure(51, page_of(51), 0, 51);
@@ -539,7 +540,7 @@
       send_config(packet);
       packet = context_packet(53, page_of(53), 0, 53, 2);
       send_config(packet);
-      packet = read_packet(OP_READ_STATUS, 0, 12);
+      packet = read_packet(OP_READ_STATUS, 0, STATUS_COUNTERS);
       send_config(packet);
       packet = '{default: 0};
       packet.window = 53;
@@ -1018,7 +1019,8 @@
       if (!found) fail("no cycle with push 0 and ingress 0 in mid-line and a return");
       $display("[%0d] reset: push0 first beat %b, ingress 0 line open %0d, return %b", cycle, pins.push_first[0], open_line[0] >= 0, drive_crd_valid[0]);
       reset_with_accesses(3, 1);
-      expect_credit(9, 5, 0, 0);
+      expect_credit(9, 0, 0, 0);
+      expect_status(STATUS_DROPS + 1, 1);
 
       phase("push 0 counts the fabric credit of the first cycle after reset");
       check_fabric_count(9);
@@ -1031,7 +1033,8 @@
       wait_for("push1", 300, found);
       if (!found) fail("no cycle with push 1 and ingress 1 in mid-line and a response");
       reset_with_accesses(2, 0);
-      expect_credit(9, 5, 0, 0);
+      expect_credit(9, 0, 0, 0);
+      expect_status(STATUS_DROPS + 1, 1);
 
       phase("reset with push 0 holding 8 lines and no fabric credit");
       traffic(60);
@@ -1046,7 +1049,8 @@
       release_reset();
       tick(100);
       reset_with_accesses(2, 0);
-      expect_credit(9, 5, 0, 0);
+      expect_credit(9, 0, 0, 0);
+      expect_status(STATUS_DROPS + 1, 1);
 
       phase("reset with staging 0 full of lines for a held push port");
       configure(92, page_of(92), 2, 92);
@@ -1120,6 +1124,656 @@
     endtask
 
     // ------------------------------------------------------------------
+    // Returns dropped at disabled windows: shared steps
+
+    int dropped [CREDIT_BANKS];
+
+    // Read the four drop counters and compare them with the drops the run
+    // has made so far
+    task expect_drops(string what);
+      logic [63:0] value;
+      int seen [CREDIT_BANKS];
+      for (int b = 0; b < CREDIT_BANKS; b++) begin
+        read_back(OP_READ_STATUS, 0, STATUS_DROPS + b, value);
+        seen[b] = int'(value[15:0]);
+        check_equal($sformatf("%s: drops in bank %0d", what, b), seen[b], dropped[b]);
+      end
+      $display("[%0d] drop counters %0d %0d %0d %0d", cycle, seen[0], seen[1], seen[2], seen[3]);
+    endtask
+
+    // Start a part of the run from reset, with every window disabled and
+    // every counter at 0
+    task restart();
+      reset_now(2);
+      release_reset();
+      wait_ready();
+    endtask
+
+    // Queue a packet whose first beat goes in at cycle start, and give its tag
+    task send_at(config_t packet, int unsigned start, output int tag);
+      tag = next_tag[0];
+      send_config(packet, 0, 0, start);
+    endtask
+
+    // Wait for the response to a port 0 header and check its cycle
+    task expect_answer(string what, int tag, int unsigned at);
+      int waited;
+      waited = 0;
+      while (!answer_cycle[0].exists(tag) && waited < 200) begin
+        tick();
+        waited++;
+      end
+      if (!answer_cycle[0].exists(tag)) fail($sformatf("%s: no response to tag %h", what, tag[15:0]));
+      else check_equal({what, ": response cycle"}, int'(answer_cycle[0][tag]), int'(at));
+    endtask
+
+    // Read credit packet that expects the given reply
+    function config_t credit_read(int window, int count, int tail, int size);
+      config_t packet;
+      logic [63:0] want;
+      packet = read_packet(OP_READ_CREDIT, window);
+      want = '0;
+      want[16:0] = count[16:0];
+      want[32:17] = tail[15:0];
+      want[36:33] = size[3:0];
+      reply_explicit[packet.reply_address] = want;
+      return packet;
+    endfunction
+
+    task wait_reply(string what, config_t packet, output logic [63:0] value);
+      int waited;
+      waited = 0;
+      while (!reply_seen.exists(packet.reply_address) && waited < 600) begin
+        tick();
+        waited++;
+      end
+      if (!reply_seen.exists(packet.reply_address)) begin
+        fail($sformatf("%s: no reply", what));
+        value = '0;
+      end else begin
+        value = reply_seen[packet.reply_address];
+      end
+    endtask
+
+    // Returns of 1, 2, 4, ... 64 to one window on one return port, one a
+    // cycle from s - 2 to s + 4, around a packet whose second beat is in s.
+    // The credits then show which of them were applied.
+    localparam int SWEEP = 7;
+
+    task sweep(int port, int window, int unsigned s);
+      for (int k = 0; k < SWEEP; k++) return_at(port, window, 1 << k, s - 2 + k);
+    endtask
+
+    function int sweep_sum(int from, int to);
+      int sum;
+      sum = 0;
+      for (int d = from; d <= to; d++) sum += 1 << (d + 2);
+      return sum;
+    endfunction
+
+    // Returns of 1 in every cycle from start for length cycles, on each
+    // return port whose window is not negative
+    task flood(int window0, int window1, int unsigned start, int length);
+      for (int n = 0; n < length; n++) begin
+        if (window0 >= 0) return_at(0, window0, 1, start + n);
+        if (window1 >= 0) return_at(1, window1, 1, start + n);
+      end
+    endtask
+
+    // ------------------------------------------------------------------
+    // Returns to disabled windows: every bank, both ports, count 0, and
+    // closed and open windows beside them
+
+    task test_drops();
+      int unsigned start;
+      int unsigned s;
+      int tag;
+      int accepted_before [2];
+      int rejected_before [2];
+      config_t packet;
+      logic [63:0] value;
+      restart();
+      dropped = '{0, 0, 0, 0};
+
+      phase("drop counters after reset");
+      expect_drops("after reset");
+
+      phase("one return to a disabled window of each bank");
+      start = cycle + 4;
+      for (int b = 0; b < CREDIT_BANKS; b++) return_at(b % 2, 100 + b, 1 + b, start + 2 * b);
+      return_at(0, 104, 65536, start + 9);
+      tick(16);
+      dropped = '{2, 1, 1, 1};
+      expect_drops("one return to each bank");
+      for (int w = 100; w <= 104; w++) expect_credit(w, 0, 0, 0);
+
+      phase("both return ports to one disabled window in one cycle");
+      start = cycle + 4;
+      return_at(0, 108, 3, start);
+      return_at(1, 108, 4, start);
+      tick(10);
+      dropped[0] += 2;
+      expect_drops("both ports to one window");
+      expect_credit(108, 0, 0, 0);
+
+      phase("both return ports to two disabled windows of one bank in one cycle");
+      start = cycle + 4;
+      return_at(0, 105, 1, start);
+      return_at(1, 109, 65536, start);
+      return_at(0, 113, 2, start + 1);
+      return_at(1, 117, 2, start + 1);
+      tick(10);
+      dropped[1] += 4;
+      expect_drops("both ports to two windows of one bank");
+
+      phase("both return ports to disabled windows of two banks in one cycle");
+      start = cycle + 4;
+      return_at(0, 106, 5, start);
+      return_at(1, 107, 6, start);
+      return_at(0, 111, 1, start + 1);
+      return_at(1, 110, 1, start + 1);
+      tick(10);
+      dropped[2] += 2;
+      dropped[3] += 2;
+      expect_drops("both ports to two banks");
+
+      phase("one return port to a disabled window, the other to an enabled window of the bank");
+      configure(114, page_of(114), 0, 114, MODE_OPEN, 0);
+      configure(119, page_of(119), 0, 119, MODE_CLOSED, 0);
+      wait_idle();
+      start = cycle + 4;
+      return_at(0, 114, 7, start);
+      return_at(1, 118, 9, start);
+      return_at(0, 115, 9, start + 1);
+      return_at(1, 119, 11, start + 1);
+      tick(10);
+      dropped[2]++;
+      dropped[3]++;
+      expect_drops("a disabled and an enabled window of one bank");
+      expect_credit(114, 7, 0, 0);
+      expect_credit(118, 0, 0, 0);
+      expect_credit(115, 0, 0, 0);
+      expect_credit(119, 11, 0, 0);
+
+      phase("returns of count 0 to disabled windows");
+      start = cycle + 4;
+      return_at(0, 120, 0, start);
+      return_at(1, 120, 0, start);
+      return_at(0, 121, 0, start + 1);
+      return_at(1, 125, 5, start + 1);
+      return_at(0, 122, 3, start + 2);
+      return_at(1, 126, 0, start + 2);
+      tick(10);
+      dropped[1]++;
+      dropped[2]++;
+      expect_drops("returns of count 0");
+
+      phase("returns to closed and open windows are applied");
+      configure(124, page_of(124), 1, 124, MODE_CLOSED, 0);
+      configure(128, page_of(128), 1, 128, MODE_OPEN, 0);
+      configure(129, page_of(129), 0, 129, MODE_OPEN, 60);
+      wait_idle();
+      start = cycle + 4;
+      return_at(0, 124, 10, start);
+      return_at(1, 128, 20, start);
+      return_at(0, 128, 1, start + 1);
+      return_at(1, 128, 2, start + 1);
+      return_at(0, 124, 3, start + 2);
+      return_at(1, 124, 4, start + 2);
+      return_at(0, 129, 10, start + 3);
+      tick(10);
+      expect_credit(124, 17, 0, 1);
+      expect_credit(128, 23, 0, 1);
+      expect_credit(129, 64, 0, 0);
+      accepted_before = accepted_port;
+      rejected_before = rejected_port;
+      for (int i = 0; i < 3; i++) begin
+        paste(0, 128);
+        paste(1, 124);
+      end
+      wait_idle();
+      expect_pastes("closed and open windows after returns", accepted_before, rejected_before, 3, 0, 0, 3);
+      expect_credit(128, 20, 3, 1);
+      expect_drops("closed and open windows");
+
+      phase("context and credit writes that leave a window disabled, with returns around each");
+      start = cycle + 4;
+      s = start + 1;
+      sweep(0, 132, s);
+      send_at(context_packet(132, page_of(132), 2, 7, MODE_DISABLED), start, tag);
+      expect_first_beats("context write to a disabled window", '{0}, '{start});
+      expect_answer("context write to a disabled window", tag, s + 6);
+      tick(4);
+      dropped[0] += SWEEP;
+      start = cycle + 4;
+      s = start + 1;
+      sweep(1, 132, s);
+      send_at(credit_packet(132, 100, 9), start, tag);
+      expect_first_beats("credit write to a disabled window", '{0}, '{start});
+      expect_answer("credit write to a disabled window", tag, s + 6);
+      tick(4);
+      dropped[0] += SWEEP;
+      expect_credit(132, 100, 9, 2);
+      expect_drops("writes that leave a window disabled");
+
+      // Drops of returns up to r - 3 are in the reply, later ones are not
+      phase("a drop counter read with drops in its bank in every cycle around it");
+      wait_idle();
+      start = cycle + 4;
+      s = start + 1;
+      for (int d = -1; d <= 6; d++) return_at(0, 133, 1, s + d);
+      for (int d = 2; d <= 4; d++) return_at(1, 137, 1, s + d);
+      packet = read_packet(OP_READ_STATUS, 0, STATUS_DROPS + 1);
+      reply_explicit[packet.reply_address] = 64'(dropped[1] + 5 + 2);
+      send_at(packet, start, tag);
+      expect_first_beats("drop counter read", '{0}, '{start});
+      expect_answer("drop counter read", tag, s + 6);
+      wait_reply("drop counter read", packet, value);
+      $display("[%0d] drop counter of bank 1 read with drops around it: %0d", cycle, value[15:0]);
+      tick(4);
+      dropped[1] += 8 + 3;
+      expect_drops("after the read among drops");
+    endtask
+
+    // ------------------------------------------------------------------
+    // The enable of every window, seen through returns to all 256
+
+    // One return to each window, both return ports for 128 cycles. With
+    // spread, window w gets 1 + w mod 60, so that neighbours differ.
+    function int spread_amount(int window);
+      return 1 + window % 60;
+    endfunction
+
+    task return_to_all(int count, bit spread = 0);
+      int unsigned start;
+      start = cycle + 4;
+      for (int w = 0; w < WINDOWS / 2; w++) begin
+        return_at(0, w, spread ? spread_amount(w) : count, start + w);
+        return_at(1, w + WINDOWS / 2, spread ? spread_amount(w + WINDOWS / 2) : count, start + w);
+      end
+      while (cycle < start + WINDOWS / 2 + 4) tick();
+    endtask
+
+    // A context write must set the mode of its own window and of no other,
+    // so each step writes windows of one row of every bank and then returns
+    // to all 256: a drop too many or too few points at a wrong mode.
+    task test_drop_windows();
+      restart();
+      dropped = '{0, 0, 0, 0};
+
+      phase("open windows 0 to 3, one in each bank, and return to every window");
+      for (int w = 0; w < CREDIT_BANKS; w++) send_config(context_packet(w, page_of(w), 0, w, MODE_OPEN));
+      wait_responses();
+      return_to_all(1);
+      for (int b = 0; b < CREDIT_BANKS; b++) dropped[b] += WINDOWS / CREDIT_BANKS - 1;
+      expect_drops("windows 0 to 3 open");
+      for (int w = 0; w < CREDIT_BANKS; w++) expect_credit(w, 1, 0, 0);
+
+      phase("write the last window of each bank as disabled, and return to every window");
+      for (int w = WINDOWS - CREDIT_BANKS; w < WINDOWS; w++) send_config(context_packet(w, page_of(w), 1, w, MODE_DISABLED));
+      wait_responses();
+      return_to_all(2);
+      for (int b = 0; b < CREDIT_BANKS; b++) dropped[b] += WINDOWS / CREDIT_BANKS - 1;
+      expect_drops("last windows written disabled");
+      for (int w = 0; w < CREDIT_BANKS; w++) expect_credit(w, 3, 0, 0);
+
+      phase("open every window, return to every window and read every window's credits");
+      for (int w = 0; w < WINDOWS; w++) send_config(context_packet(w, page_of(w), 0, w, MODE_OPEN));
+      wait_responses(4000);
+      return_to_all(0, 1);
+      expect_drops("every window open");
+      for (int w = 0; w < WINDOWS; w++) expect_credit(w, ((w < CREDIT_BANKS) ? 3 : 0) + spread_amount(w), 0, 0);
+    endtask
+
+    // ------------------------------------------------------------------
+    // A packet that disables or enables a window, and returns in the cycles
+    // around its effect
+
+    task test_drop_meets();
+      int unsigned start;
+      int unsigned s;
+      int tag;
+      int clamps_before;
+      int clamps_after;
+      int modes [2];
+      string mode_names [2];
+      string verbs [2];
+      int behind;
+      int want;
+      config_t packet;
+      logic [63:0] value;
+      modes = '{MODE_OPEN, MODE_CLOSED};
+      mode_names = '{"open", "closed"};
+      verbs = '{"open", "close"};
+      restart();
+      dropped = '{0, 0, 0, 0};
+
+      // Windows 21 to 23 are open and 49 to 51 closed before the disable
+      for (int m = 0; m < 2; m++) begin
+        for (int d = 2; d <= 4; d++) begin
+          int window;
+          window = (m == 0) ? 19 + d : 47 + d;
+          phase($sformatf("disable %s window %0d, one return in cycle s + %0d", mode_names[m], window, d));
+          configure(window, page_of(window), 1, window, modes[m], 10);
+          wait_idle();
+          start = cycle + 4;
+          s = start + 1;
+          return_at(d % 2, window, 5, s + d);
+          send_at(context_packet(window, page_of(window), 1, window, MODE_DISABLED), start, tag);
+          expect_first_beats("disable", '{0}, '{start});
+          expect_answer("disable", tag, s + 6);
+          tick(4);
+          if (d >= 3) dropped[window % CREDIT_BANKS]++;
+          expect_credit(window, (d >= 3) ? 10 : 15, 0, 1);
+          expect_drops($sformatf("disable, return in s + %0d", d));
+        end
+      end
+
+      // The block may hold ing0_ready low after a packet, so the read comes
+      // some cycles after it; every return it can see is in its reply
+      phase("disable with returns in every cycle from s - 2 to s + 4, a credit read behind it");
+      configure(25, page_of(25), 1, 25, MODE_OPEN, 10);
+      wait_idle();
+      start = cycle + 4;
+      s = start + 1;
+      sweep(0, 25, s);
+      send_at(context_packet(25, page_of(25), 1, 25, MODE_DISABLED), start, tag);
+      packet = credit_read(25, 10 + sweep_sum(-2, 2), 0, 1);
+      send_config(packet);
+      expect_first_beats("disable, then read credit", '{0}, '{start});
+      expect_answer("disable with a sweep", tag, s + 6);
+      wait_reply("credit read behind the disable", packet, value);
+      tick(4);
+      dropped[1] += 2;
+      expect_credit(25, 10 + sweep_sum(-2, 2), 0, 1);
+      expect_drops("disable with a sweep");
+
+      // The return in s is folded by the disabling packet, the one in s + 2
+      // is held and folded later, and only it clamps
+      phase("returns held at the disable are folded with the clamp");
+      configure(26, page_of(26), 0, 26, MODE_OPEN, 60);
+      wait_idle();
+      read_clamps(clamps_before);
+      start = cycle + 4;
+      s = start + 1;
+      return_at(0, 26, 3, s);
+      return_at(1, 26, 5, s + 2);
+      send_at(context_packet(26, page_of(26), 0, 26, MODE_DISABLED), start, tag);
+      expect_first_beats("disable with held returns", '{0}, '{start});
+      expect_answer("disable with held returns", tag, s + 6);
+      tick(10);
+      expect_credit(26, 64, 0, 0);
+      read_clamps(clamps_after);
+      check_equal("clamps of the returns held at the disable", clamps_after - clamps_before, 1);
+      expect_drops("held returns");
+
+      // Windows 42 to 44 are opened and 46 to 48 closed
+      for (int m = 0; m < 2; m++) begin
+        for (int d = 2; d <= 4; d++) begin
+          int window;
+          window = (m == 0) ? 40 + d : 44 + d;
+          phase($sformatf("%s disabled window %0d, one return in cycle s + %0d", verbs[m], window, d));
+          send_config(credit_packet(window, 10, 0));
+          wait_idle();
+          start = cycle + 4;
+          s = start + 1;
+          return_at(d % 2, window, 5, s + d);
+          send_at(context_packet(window, page_of(window), 0, window, modes[m]), start, tag);
+          expect_first_beats("enable", '{0}, '{start});
+          expect_answer("enable", tag, s + 6);
+          tick(4);
+          if (d <= 2) dropped[window % CREDIT_BANKS]++;
+          expect_credit(window, (d >= 3) ? 15 : 10, 0, 0);
+          expect_drops($sformatf("enable, return in s + %0d", d));
+        end
+      end
+
+      for (int m = 0; m < 2; m++) begin
+        int window;
+        window = 33 + m;
+        phase($sformatf("%s a disabled window with returns in every cycle from s - 2 to s + 4, a credit read behind it", verbs[m]));
+        send_config(credit_packet(window, 10, 0));
+        wait_idle();
+        start = cycle + 4;
+        s = start + 1;
+        sweep(1 - m, window, s);
+        send_at(context_packet(window, page_of(window), 1, window, modes[m]), start, tag);
+        behind = next_tag[0];
+        packet = read_packet(OP_READ_CREDIT, window);
+        send_config(packet);
+        expect_first_beats("enable, then read credit", '{0}, '{start});
+        expect_answer("enable with a sweep", tag, s + 6);
+        wait_reply("credit read behind the enable", packet, value);
+        want = 10;
+        for (int d = 3; d <= 4; d++) if (s + d <= second_beat_cycle[0][behind]) want += 1 << (d + 2);
+        $display("[%0d] credit read with its second beat in s + %0d: count %0d", cycle, second_beat_cycle[0][behind] - s, value[16:0]);
+        check_equal("credit read behind the enable", int'(value[16:0]), want);
+        tick(4);
+        dropped[window % CREDIT_BANKS] += 5;
+        expect_credit(window, 10 + sweep_sum(3, 4), 0, 1);
+        expect_drops("enable with a sweep");
+      end
+
+      phase("a credit read includes the returns up to the cycle of its second beat");
+      wait_idle();
+      start = cycle + 4;
+      s = start + 1;
+      for (int k = 0; k < 3; k++) return_at(k % 2, 33, 1 << k, s - 1 + k);
+      behind = next_tag[0];
+      packet = read_packet(OP_READ_CREDIT, 33);
+      send_config(packet, 0, 0, start);
+      expect_first_beats("credit read among returns", '{0}, '{start});
+      wait_reply("credit read among returns", packet, value);
+      check_equal("second beat of the credit read", int'(second_beat_cycle[0][behind]), int'(s));
+      check_equal("credit read among returns", int'(value[16:0]), 106 + 1 + 2);
+      tick(4);
+      expect_credit(33, 106 + 7, 0, 1);
+      expect_drops("credit read among returns");
+
+      // Bank 3 gives its first meeting to port 0 and the next to port 1, so
+      // the packet then answers a cycle late and its boundary moves with r
+      phase("a disable answered a cycle late behind a port 1 paste of its bank");
+      configure(59, page_of(59), 1, 59);
+      configure(63, page_of(63), 1, 63);
+      configure(55, page_of(55), 1, 55, MODE_OPEN, 10);
+      send_config(credit_packet(67, 10, 0));
+      wait_idle();
+      start = cycle + 4;
+      paste(0, 59, 0, 0, start);
+      paste(1, 63, 0, 0, start);
+      expect_first_beats("meeting won by port 0", '{0, 1}, '{start, start});
+      wait_idle();
+      start = cycle + 4;
+      s = start + 1;
+      for (int k = 0; k < 4; k++) return_at(0, 55, 1 << k, s + 2 + k);
+      send_at(context_packet(55, page_of(55), 1, 55, MODE_DISABLED), start, tag);
+      paste(1, 63, 0, 0, s + 1);
+      expect_first_beats("disable against a port 1 paste", '{0, 1}, '{start, s + 1});
+      expect_answer("disable behind a port 1 paste", tag, s + 7);
+      tick(6);
+      dropped[3] += 2;
+      expect_credit(55, 10 + 1 + 2, 0, 1);
+      expect_drops("disable answered a cycle late");
+
+      phase("an enable answered a cycle late behind a port 1 paste of its bank");
+      start = cycle + 4;
+      paste(0, 59, 0, 0, start);
+      paste(1, 63, 0, 0, start);
+      expect_first_beats("meeting won by port 0", '{0, 1}, '{start, start});
+      wait_idle();
+      start = cycle + 4;
+      s = start + 1;
+      for (int k = 0; k < 4; k++) return_at(1, 67, 1 << k, s + 2 + k);
+      send_at(context_packet(67, page_of(67), 1, 67, MODE_OPEN), start, tag);
+      paste(1, 63, 0, 0, s + 1);
+      expect_first_beats("enable against a port 1 paste", '{0, 1}, '{start, s + 1});
+      expect_answer("enable behind a port 1 paste", tag, s + 7);
+      tick(6);
+      dropped[3] += 2;
+      expect_credit(67, 10 + 4 + 8, 0, 1);
+      expect_drops("enable answered a cycle late");
+    endtask
+
+    // ------------------------------------------------------------------
+    // Drops around reset and in the first cycle after it
+
+    task test_drop_reset();
+      int unsigned first;
+      int unsigned last;
+      int tag;
+      config_t packet;
+      config_t behind;
+      logic [63:0] value;
+      int want;
+      dropped = '{0, 0, 0, 0};
+
+      // Return port 0 sends a return to window 2 in every cycle through reset
+      // and initialization and on past the rise of ing0_ready, and port 1
+      // one to window 5 in the rise cycle. Two counter reads wait for ready.
+      phase("returns through initialization, a return and a counter read in the first cycle after reset");
+      tick(2);
+      first = cycle + 1;
+      last = first + 330;
+      for (int unsigned n = first; n <= last; n++) return_at(0, 2, 1, n);
+      pins.rise_armed = 1'b1;
+      pins.rise_port = 1;
+      pins.rise_window = 8'd5;
+      pins.rise_count = 17'd7;
+      packet = read_packet(OP_READ_STATUS, 0, STATUS_DROPS + 1);
+      reply_explicit[packet.reply_address] = 64'd1;
+      send_at(packet, 0, tag);
+      behind = read_packet(OP_READ_STATUS, 0, STATUS_DROPS + 2);
+      send_config(behind);
+      tick(2);
+      release_reset();
+      wait_ready();
+      pins.rise_armed = 1'b0;
+      $display("[%0d] ing0_ready rose in cycle %0d, returns to window 2 run to cycle %0d", cycle, ready_cycle, last);
+      expect_answer("counter read from the first cycle after reset", tag, ready_cycle + 7);
+      wait_reply("counter read behind it", behind, value);
+      want = int'(answer_cycle[0][(tag + 1) & 16'hffff]) - 3 - int'(ready_cycle) + 1;
+      check_equal("drops of bank 2 in the read behind the first", int'(value[15:0]), want);
+      while (cycle <= last + 4) tick();
+      dropped[1] = 1;
+      dropped[2] = last - ready_cycle + 1;
+      expect_drops("from the first cycle after reset");
+
+      phase("reset with returns through reset and initialization, none after");
+      flood(0, 3, cycle + 2, 20);
+      tick(26);
+      dropped[0] += 20;
+      dropped[3] += 20;
+      expect_drops("before the reset");
+      flood(0, 3, cycle + 2, 40);
+      tick(20);
+      reset_now(1);
+      first = cycle;
+      flood(4, 7, first, 250);
+      tick(2);
+      release_reset();
+      wait_ready();
+      while (cycle <= first + 254) tick();
+      dropped = '{0, 0, 0, 0};
+      expect_drops("after reset with returns only before ready");
+
+      phase("reset again, a return of 65,536 and a counter read in the first cycle after it");
+      reset_now(2);
+      pins.rise_armed = 1'b1;
+      pins.rise_port = 0;
+      pins.rise_window = 8'd8;
+      pins.rise_count = 17'h10000;
+      packet = read_packet(OP_READ_STATUS, 0, STATUS_DROPS);
+      reply_explicit[packet.reply_address] = 64'd1;
+      send_at(packet, 0, tag);
+      send_config(context_packet(8, page_of(8), 0, 8, MODE_OPEN));
+      release_reset();
+      wait_ready();
+      pins.rise_armed = 1'b0;
+      expect_answer("counter read from the first cycle after the second reset", tag, ready_cycle + 7);
+      wait_idle();
+      dropped = '{1, 0, 0, 0};
+      expect_drops("after the second reset");
+
+      phase("returns to the window opened after the second reset are applied");
+      return_at(0, 8, 2, cycle + 2);
+      return_at(1, 8, 4, cycle + 3);
+      tick(8);
+      expect_credit(8, 6, 0, 0);
+      expect_drops("returns to an open window");
+    endtask
+
+    // ------------------------------------------------------------------
+    // Drop counters driven to 65,535 and held there
+
+    task test_drop_saturate();
+      int unsigned start;
+      int unsigned s;
+      int tag;
+      config_t packet;
+      logic [63:0] value;
+      int want;
+      restart();
+      dropped = '{0, 0, 0, 0};
+
+      phase("both return ports to two disabled windows of bank 3 for 32,000 cycles");
+      start = cycle + 2;
+      flood(3, 7, start, 32000);
+      while (cycle < start + 32000 + 4) tick();
+      dropped[3] = 64000;
+      expect_drops("bank 3 at 64,000");
+
+      phase("767 more cycles, with a counter read among them");
+      start = cycle + 2;
+      flood(3, 7, start, 767);
+      packet = read_packet(OP_READ_STATUS, 0, STATUS_DROPS + 3);
+      send_at(packet, start + 300, tag);
+      wait_reply("bank 3 read while it climbs", packet, value);
+      want = 64000 + 2 * (int'(answer_cycle[0][tag]) - 3 - int'(start) + 1);
+      check_equal("bank 3 read while it climbs", int'(value[15:0]), want);
+      while (cycle < start + 767 + 4) tick();
+      dropped[3] = 65534;
+      expect_drops("bank 3 at 65,534");
+
+      phase("both ports to bank 3 once more, which would pass 65,535");
+      start = cycle + 2;
+      flood(3, 7, start, 1);
+      tick(8);
+      dropped[3] = 65535;
+      expect_drops("bank 3 saturated");
+
+      phase("single and double drops to the saturated bank, single drops to bank 2 beside them");
+      start = cycle + 2;
+      flood(3, 6, start, 10);
+      flood(7, 11, start + 10, 100);
+      flood(3, 3, start + 110, 100);
+      while (cycle < start + 210 + 4) tick();
+      dropped[2] = 10;
+      expect_drops("bank 3 held at 65,535");
+
+      phase("both ports to one disabled window of bank 1 to 65,532, then one drop and two");
+      start = cycle + 2;
+      flood(1, 1, start, 32766);
+      while (cycle < start + 32766 + 4) tick();
+      dropped[1] = 65532;
+      expect_drops("bank 1 at 65,532");
+      start = cycle + 2;
+      flood(-1, 5, start, 1);
+      tick(8);
+      dropped[1] = 65533;
+      expect_drops("bank 1 at 65,533");
+      start = cycle + 2;
+      flood(9, 13, start, 1);
+      tick(8);
+      dropped[1] = 65535;
+      expect_drops("bank 1 at 65,535");
+      start = cycle + 2;
+      flood(1, -1, start, 1);
+      flood(1, 5, start + 1, 5);
+      tick(12);
+      expect_drops("bank 1 held at 65,535");
+    endtask
+
+    // ------------------------------------------------------------------
     // Random traffic from a seed
 
     task test_random();
@@ -1869,6 +2523,14 @@
           cycle_limit = cycle + 30000;
           test_config_break();
         end
+        "drops": begin
+          cycle_limit = cycle + 90000;
+          test_drop_reset();
+          test_drops();
+          test_drop_windows();
+          test_drop_meets();
+          test_drop_saturate();
+        end
         default: fail($sformatf("no run named %s", name));
       endcase
       if (name != "selftest") begin
diff -ruN a/tb/runs.txt b/tb/runs.txt
--- a/tb/runs.txt
+++ b/tb/runs.txt
@@ -12,3 +12,4 @@
 +test=line_wait
 +test=full_break
 +test=config_break
++test=drops
