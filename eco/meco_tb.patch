diff -ruN a/tb/cps_bench_pkg.sv b/tb/cps_bench_pkg.sv
--- a/tb/cps_bench_pkg.sv
+++ b/tb/cps_bench_pkg.sv
@@ -638,10 +638,12 @@
         if (line.packet.counter == STATUS_CLAMP) begin
           model.clamp_bounds(low, high);
         end else if (line.packet.counter >= STATUS_DROPS) begin
-          // the reply holds every drop of a return three cycles back or earlier
+          // the reply holds every drop of a return three cycles back or
+          // earlier, and the read clears them
           if (c >= 3) model.judge(c - 3);
           low = (c >= 3) ? model.status_until(line.packet.counter, c - 3) : 0;
           high = low;
+          if (c >= 3) model.clear_status(line.packet.counter, c - 3);
         end else begin
           low = model.status_until(line.packet.counter, line.second_cycle > 10 ? line.second_cycle - 10 : 0);
           high = model.status_until(line.packet.counter, c + 10);
diff -ruN a/tb/cps_ref_pkg.sv b/tb/cps_ref_pkg.sv
--- a/tb/cps_ref_pkg.sv
+++ b/tb/cps_ref_pkg.sv
@@ -331,6 +331,15 @@
       return min_int(n, STATUS_LIMIT);
     endfunction
 
+    // Forget the events of cycle latest and earlier, which a read of a drop
+    // counter has reported. The counter then counts only later events and
+    // saturates afresh.
+    function void clear_status(int counter, int unsigned latest);
+      int unsigned kept[$];
+      foreach (status_stamps[counter][i]) if (status_stamps[counter][i] > latest) kept.push_back(status_stamps[counter][i]);
+      status_stamps[counter] = kept;
+    endfunction
+
     // Clamp counter bounds: low folds every return at the latest operation,
     // high drains every return alone as soon as it arrives
     function void clamp_bounds(output int low, output int high);
@@ -776,6 +785,18 @@
     for (int n = 0; n < STATUS_LIMIT + 1; n++) model.take_return(100, 7, 1);
     model.judge(100);
     if (model.status_until(STATUS_DROPS + 3, 100) != STATUS_LIMIT) failures++;
+
+    // a read clears what it reports and keeps later drops, also of a
+    // saturated counter, and leaves the other banks alone
+    model.take_return(101, 3, 1);
+    model.take_return(102, 11, 2);
+    model.take_return(102, 10, 1);
+    model.judge(102);
+    if (model.status_until(STATUS_DROPS + 3, 102) != STATUS_LIMIT) failures++;
+    model.clear_status(STATUS_DROPS + 3, 100);
+    if (model.status_until(STATUS_DROPS + 3, 102) != 2 || model.status_until(STATUS_DROPS + 3, 101) != 1) failures++;
+    model.clear_status(STATUS_DROPS + 3, 102);
+    if (model.status_until(STATUS_DROPS + 3, 200) != 0 || model.status_until(STATUS_DROPS + 2, 200) != 3) failures++;
     return failures;
   endfunction
 
diff -ruN a/tb/cps_runs_pkg.sv b/tb/cps_runs_pkg.sv
--- a/tb/cps_runs_pkg.sv
+++ b/tb/cps_runs_pkg.sv
@@ -1129,7 +1129,7 @@
     int dropped [CREDIT_BANKS];
 
     // Read the four drop counters and compare them with the drops the run
-    // has made so far
+    // has made since the last read, which each read clears
     task expect_drops(string what);
       logic [63:0] value;
       int seen [CREDIT_BANKS];
@@ -1137,6 +1137,7 @@
         read_back(OP_READ_STATUS, 0, STATUS_DROPS + b, value);
         seen[b] = int'(value[15:0]);
         check_equal($sformatf("%s: drops in bank %0d", what, b), seen[b], dropped[b]);
+        dropped[b] = 0;
       end
       $display("[%0d] drop counters %0d %0d %0d %0d", cycle, seen[0], seen[1], seen[2], seen[3]);
     endtask
@@ -1371,7 +1372,10 @@
       wait_reply("drop counter read", packet, value);
       $display("[%0d] drop counter of bank 1 read with drops around it: %0d", cycle, value[15:0]);
       tick(4);
-      dropped[1] += 8 + 3;
+
+      // The read cleared what it reported; port 0's drops of s + 4 to s + 6
+      // and port 1's of s + 4 stay
+      dropped[1] = 3 + 1;
       expect_drops("after the read among drops");
     endtask
 
@@ -1654,8 +1658,8 @@
       want = int'(answer_cycle[0][(tag + 1) & 16'hffff]) - 3 - int'(ready_cycle) + 1;
       check_equal("drops of bank 2 in the read behind the first", int'(value[15:0]), want);
       while (cycle <= last + 4) tick();
-      dropped[1] = 1;
-      dropped[2] = last - ready_cycle + 1;
+      dropped[1] = 0;
+      dropped[2] = last - ready_cycle + 1 - want;
       expect_drops("from the first cycle after reset");
 
       phase("reset with returns through reset and initialization, none after");
@@ -1691,7 +1695,7 @@
       pins.rise_armed = 1'b0;
       expect_answer("counter read from the first cycle after the second reset", tag, ready_cycle + 7);
       wait_idle();
-      dropped = '{1, 0, 0, 0};
+      dropped = '{0, 0, 0, 0};
       expect_drops("after the second reset");
 
       phase("returns to the window opened after the second reset are applied");
@@ -1703,43 +1707,23 @@
     endtask
 
     // ------------------------------------------------------------------
-    // Drop counters driven to 65,535 and held there
+    // Drop counters driven to 65,535 and held there. Every read clears, so
+    // each counter is read once, at the end of its climb.
 
     task test_drop_saturate();
       int unsigned start;
-      int unsigned s;
-      int tag;
-      config_t packet;
-      logic [63:0] value;
-      int want;
       restart();
       dropped = '{0, 0, 0, 0};
 
-      phase("both return ports to two disabled windows of bank 3 for 32,000 cycles");
-      start = cycle + 2;
-      flood(3, 7, start, 32000);
-      while (cycle < start + 32000 + 4) tick();
-      dropped[3] = 64000;
-      expect_drops("bank 3 at 64,000");
-
-      phase("767 more cycles, with a counter read among them");
+      phase("both return ports to two disabled windows of bank 3 for 32,767 cycles");
       start = cycle + 2;
-      flood(3, 7, start, 767);
-      packet = read_packet(OP_READ_STATUS, 0, STATUS_DROPS + 3);
-      send_at(packet, start + 300, tag);
-      wait_reply("bank 3 read while it climbs", packet, value);
-      want = 64000 + 2 * (int'(answer_cycle[0][tag]) - 3 - int'(start) + 1);
-      check_equal("bank 3 read while it climbs", int'(value[15:0]), want);
-      while (cycle < start + 767 + 4) tick();
-      dropped[3] = 65534;
-      expect_drops("bank 3 at 65,534");
+      flood(3, 7, start, 32767);
+      while (cycle < start + 32767 + 4) tick();
 
       phase("both ports to bank 3 once more, which would pass 65,535");
       start = cycle + 2;
       flood(3, 7, start, 1);
       tick(8);
-      dropped[3] = 65535;
-      expect_drops("bank 3 saturated");
 
       phase("single and double drops to the saturated bank, single drops to bank 2 beside them");
       start = cycle + 2;
@@ -1748,29 +1732,658 @@
       flood(3, 3, start + 110, 100);
       while (cycle < start + 210 + 4) tick();
       dropped[2] = 10;
+      dropped[3] = 65535;
       expect_drops("bank 3 held at 65,535");
 
-      phase("both ports to one disabled window of bank 1 to 65,532, then one drop and two");
+      phase("both ports to one disabled window of bank 1 to 65,532, then one drop more");
       start = cycle + 2;
       flood(1, 1, start, 32766);
       while (cycle < start + 32766 + 4) tick();
-      dropped[1] = 65532;
-      expect_drops("bank 1 at 65,532");
       start = cycle + 2;
       flood(-1, 5, start, 1);
       tick(8);
       dropped[1] = 65533;
       expect_drops("bank 1 at 65,533");
-      start = cycle + 2;
-      flood(9, 13, start, 1);
-      tick(8);
-      dropped[1] = 65535;
-      expect_drops("bank 1 at 65,535");
-      start = cycle + 2;
-      flood(1, -1, start, 1);
-      flood(1, 5, start + 1, 5);
+    endtask
+
+    // ------------------------------------------------------------------
+    // Drop counters cleared on read: shared steps
+
+    typedef struct {
+      int unsigned cycle;
+      int bank;
+    } placed_t;
+
+    typedef struct {
+      int bank;
+      int tag;
+      config_t packet;
+    } read_t;
+
+    // Drops placed by the run, and the part of them each bank's reads have
+    // reported
+    placed_t placed [$];
+    int unsigned placed_last [2];
+    int unsigned reported_until [CREDIT_BANKS];
+    int replied [CREDIT_BANKS];
+    int unsigned last_answer;
+
+    // Start the count afresh, as the block does at reset
+    function void clear_tally();
+      placed.delete();
+      placed_last = '{0, 0};
+      for (int b = 0; b < CREDIT_BANKS; b++) begin
+        reported_until[b] = 0;
+        replied[b] = 0;
+      end
+    endfunction
+
+    // Note drops of a bank that the run's returns make from cycle first to
+    // cycle last, one a cycle
+    function void note_drops(int bank, int unsigned first, int unsigned last);
+      for (int unsigned n = first; n <= last; n++) placed.push_back('{cycle: n, bank: bank});
+    endfunction
+
+    // Place a return of one credit to a disabled window and note its drop.
+    // Each return port takes its returns in order.
+    task drop_at(int port, int window, int unsigned at);
+      if (at <= cycle || at <= placed_last[port]) fail($sformatf("return on port %0d placed out of order for cycle %0d", port, at));
+      placed_last[port] = at;
+      return_at(port, window, 1, at);
+      placed.push_back('{cycle: at, bank: window % CREDIT_BANKS});
+    endtask
+
+    // Drops placed in a bank from cycle first to cycle last; returns before
+    // ing0_ready rose are ignored by the block
+    function int placed_between(int bank, int unsigned first, int unsigned last);
+      int n;
+      n = 0;
+      foreach (placed[i]) begin
+        if (placed[i].bank == bank && placed[i].cycle >= first && placed[i].cycle <= last && placed[i].cycle >= ready_cycle) n++;
+      end
+      return n;
+    endfunction
+
+    // Wait for the response to a port 0 header whose cycle the run can't plan
+    task wait_answer(string what, int tag, output int unsigned at);
+      int waited;
+      waited = 0;
+      while (!answer_cycle[0].exists(tag) && waited < 1000) begin
+        tick();
+        waited++;
+      end
+      at = 0;
+      if (!answer_cycle[0].exists(tag)) fail($sformatf("%s: no response to tag %h", what, tag[15:0]));
+      else at = answer_cycle[0][tag];
+    endtask
+
+    task issue_read(int bank, output read_t read, input int unsigned start = 0);
+      read.bank = bank;
+      read.packet = read_packet(OP_READ_STATUS, 0, STATUS_DROPS + bank);
+      send_at(read.packet, start, read.tag);
+    endtask
+
+    // Wait for a read's reply and check it: the drops placed since the
+    // bank's last read up to cycle r - 3, at most 65,535, and the planned
+    // value where one is given
+    task check_read(string what, read_t read, int want = -1);
+      logic [63:0] value;
+      int unsigned r;
+      int tally;
+      wait_reply(what, read.packet, value);
+      if (!answer_cycle[0].exists(read.tag)) begin
+        fail($sformatf("%s: no response to tag %h", what, read.tag[15:0]));
+        return;
+      end
+      r = answer_cycle[0][read.tag];
+      tally = min_int(placed_between(read.bank, reported_until[read.bank] + 1, r - 3), STATUS_LIMIT);
+      check_equal({what, ": reply against the drops placed"}, int'(value[15:0]), tally);
+      if (want >= 0) check_equal({what, ": reply"}, int'(value[15:0]), want);
+      if (value[63:16] != '0) fail($sformatf("%s: reply %h has bits above 15", what, value));
+      replied[read.bank] += int'(value[15:0]);
+      reported_until[read.bank] = r - 3;
+      last_answer = r;
+      $display("[%0d] %s: bank %0d answered in cycle %0d, reply %0d", cycle, what, read.bank, r, value[15:0]);
+    endtask
+
+    task read_now(string what, int bank, int want = -1);
+      read_t read;
+      issue_read(bank, read);
+      check_read(what, read, want);
+    endtask
+
+    // A read whose first beat goes in at start, answered uncontended in
+    // r = start + 7
+    task read_planned(string what, int bank, int unsigned start, int want = -1);
+      read_t read;
+      issue_read(bank, read, start);
+      expect_first_beats(what, '{0}, '{start});
+      expect_answer(what, read.tag, start + 7);
+      check_read(what, read, want);
+    endtask
+
+    // Every drop is reported once: the replies and a last read of each bank
+    // add up to the drops placed, and to those of the reference model
+    task expect_tally(string what);
+      int total;
+      tick(6);
+      total = 0;
+      for (int b = 0; b < CREDIT_BANKS; b++) read_now({what, ": last read"}, b);
+      for (int b = 0; b < CREDIT_BANKS; b++) begin
+        check_equal($sformatf("%s: replies of bank %0d against the drops placed", what, b), replied[b], placed_between(b, 0, '1));
+        total += replied[b];
+      end
+      check_equal({what, ": replies against the drops of the reference model"}, total, model.drops);
+      $display("[%0d] %s: replies add up to %0d %0d %0d %0d drops", cycle, what, replied[0], replied[1], replied[2], replied[3]);
+    endtask
+
+    // ------------------------------------------------------------------
+    // Drops in the cycles around a read that clears the counter
+
+    task test_read_clear();
+      int unsigned start;
+      int unsigned r;
+      read_t read;
+      restart();
+      clear_tally();
+
+      phase("every drop counter reads 0 after reset");
+      for (int b = 0; b < CREDIT_BANKS; b++) read_now("after reset", b, 0);
+
+      phase("bank 1: one drop in r - 3 on port 0, one in r - 2 on port 1");
+      wait_idle();
+      start = cycle + 4;
+      r = start + 7;
+      drop_at(0, 1, r - 3);
+      drop_at(1, 5, r - 2);
+      read_planned("bank 1, drops in r - 3 and r - 2", 1, start, 1);
+      tick(4);
+      read_now("bank 1 after the clear", 1, 1);
+
+      phase("bank 2: one drop in r - 3 on port 1, one in r - 2 on port 0");
+      wait_idle();
+      start = cycle + 4;
+      r = start + 7;
+      drop_at(1, 6, r - 3);
+      drop_at(0, 2, r - 2);
+      read_planned("bank 2, drops in r - 3 and r - 2", 2, start, 1);
+      tick(4);
+      read_now("bank 2 after the clear", 2, 1);
+
+      phase("bank 3: two drops in r - 3 and two in r - 2, on both return ports");
+      wait_idle();
+      start = cycle + 4;
+      r = start + 7;
+      drop_at(0, 3, r - 3);
+      drop_at(1, 7, r - 3);
+      drop_at(0, 11, r - 2);
+      drop_at(1, 15, r - 2);
+      read_planned("bank 3, two drops in r - 3 and two in r - 2", 3, start, 2);
+      tick(4);
+      read_now("bank 3 after the clear", 3, 2);
+
+      phase("bank 0: one drop in r - 2 alone, two in r - 1");
+      wait_idle();
+      start = cycle + 4;
+      r = start + 7;
+      drop_at(0, 0, r - 2);
+      drop_at(0, 4, r - 1);
+      drop_at(1, 8, r - 1);
+      read_planned("bank 0, one drop in r - 2", 0, start, 0);
+      tick(4);
+      read_now("bank 0 after the clear", 0, 3);
+
+      phase("bank 0: two drops in r - 2 alone");
+      wait_idle();
+      start = cycle + 4;
+      r = start + 7;
+      drop_at(0, 12, r - 2);
+      drop_at(1, 16, r - 2);
+      read_planned("bank 0, two drops in r - 2", 0, start, 0);
+      tick(4);
+      read_now("bank 0 after the clear", 0, 2);
+
+      phase("bank 1: drops on both return ports in every cycle from r - 8 to r + 3");
+      wait_idle();
+      start = cycle + 10;
+      r = start + 7;
+      for (int unsigned n = r - 8; n <= r + 3; n++) begin
+        drop_at(0, 9, n);
+        drop_at(1, 13, n);
+      end
+      read_planned("bank 1 among drops", 1, start, 12);
+      tick(4);
+      read_now("bank 1 after the clear", 1, 12);
+
+      // A read clears its own bank alone
+      phase("bank 2 read while banks 2 and 3 drop in r - 3 and r - 2");
+      wait_idle();
+      start = cycle + 4;
+      r = start + 7;
+      drop_at(0, 10, r - 4);
+      drop_at(1, 19, r - 3);
+      drop_at(0, 23, r - 2);
+      drop_at(1, 27, r - 2);
+      read_planned("bank 2 beside bank 3", 2, start, 1);
+      tick(4);
+      read_now("bank 3 after a read of bank 2", 3, 3);
+      read_now("bank 2 after its clear", 2, 0);
+
+      phase("bank 3 read while banks 0 and 1 drop in r - 2 and bank 2 in r - 1");
+      wait_idle();
+      start = cycle + 4;
+      r = start + 7;
+      drop_at(0, 31, r - 3);
+      drop_at(0, 32, r - 2);
+      drop_at(1, 33, r - 2);
+      drop_at(0, 34, r - 1);
+      read_planned("bank 3 beside the other banks", 3, start, 1);
+      tick(4);
+      read_now("bank 0 after a read of bank 3", 0, 1);
+      read_now("bank 1 after a read of bank 3", 1, 1);
+      read_now("bank 2 after a read of bank 3", 2, 1);
+      read_now("bank 3 after its clear", 3, 0);
+
+      phase("drops in random cycles and banks, reads of random banks among them");
+      wait_idle();
+      start = cycle + 4;
+      for (int n = 0; n < 1500; n++) begin
+        for (int p = 0; p < 2; p++) begin
+          int window;
+          window = random.below(WINDOWS);
+          if (random.chance(40)) drop_at(p, window, start + n);
+        end
+      end
+      while (cycle < start + 1500) begin
+        int bank;
+        bank = random.below(CREDIT_BANKS);
+        issue_read(bank, read);
+        check_read("random read", read);
+        tick(random.below(30));
+      end
+
+      phase("every drop counted once");
+      expect_tally("drops around reads");
+    endtask
+
+    // ------------------------------------------------------------------
+    // Reads back to back
+
+    task test_read_pairs();
+      int unsigned start;
+      int unsigned first_answer;
+      read_t first;
+      read_t second;
+      read_t reads [8];
+      int banks [8];
+      restart();
+      clear_tally();
+
+      phase("two reads of bank 2 back to back, drops on both ports in every cycle");
+      wait_idle();
+      start = cycle + 4;
+      for (int n = 0; n < 120; n++) begin
+        drop_at(0, 2, start + n);
+        drop_at(1, 6, start + n);
+      end
+      tick(20);
+      issue_read(2, first);
+      issue_read(2, second);
+      check_read("first of two reads of bank 2", first);
+      first_answer = last_answer;
+      check_equal("first of two reads of bank 2: drops from the start to r - 3", replied[2], 2 * int'(first_answer - 3 - start + 1));
+      check_read("second of two reads of bank 2", second);
+      check_equal("second of two reads of bank 2: both replies against the drops to its r - 3", replied[2], 2 * int'(last_answer - 3 - start + 1));
+      if (last_answer < first_answer + 2) fail($sformatf("second read answered in cycle %0d, first in %0d", last_answer, first_answer));
+      while (cycle < start + 124) tick();
+      read_now("bank 2 after the drops", 2);
+      check_equal("three reads of bank 2 against 240 drops", replied[2], 240);
+
+      phase("reads of bank 0 and bank 3 back to back, drops in both banks");
+      wait_idle();
+      start = cycle + 4;
+      for (int n = 0; n < 120; n++) begin
+        drop_at(0, 4, start + n);
+        drop_at(1, 7, start + n);
+      end
+      tick(20);
+      issue_read(0, first);
+      issue_read(3, second);
+      check_read("read of bank 0, bank 3 behind it", first);
+      check_equal("read of bank 0: drops from the start to r - 3", replied[0], int'(last_answer - 3 - start + 1));
+      check_read("read of bank 3 behind bank 0", second);
+      check_equal("read of bank 3: drops from the start to its own r - 3", replied[3], int'(last_answer - 3 - start + 1));
+      while (cycle < start + 124) tick();
+      read_now("bank 0 after the drops", 0);
+      read_now("bank 3 after the drops", 3);
+      check_equal("two reads of bank 0 against 120 drops", replied[0], 120);
+      check_equal("two reads of bank 3 against 120 drops", replied[3], 120);
+
+      phase("reads of every bank back to back, twice, drops in every bank");
+      wait_idle();
+      start = cycle + 4;
+      for (int n = 0; n < 200; n++) begin
+        drop_at(0, n % CREDIT_BANKS, start + n);
+        drop_at(1, 40 + (n + 1) % CREDIT_BANKS, start + n);
+      end
+      tick(30);
+      banks = '{0, 1, 2, 3, 3, 2, 1, 0};
+      foreach (banks[i]) issue_read(banks[i], reads[i]);
+      foreach (banks[i]) check_read($sformatf("read %0d of eight back to back", i), reads[i]);
+      while (cycle < start + 204) tick();
+
+      phase("two reads of bank 1 back to back with no drops");
+      issue_read(1, first);
+      issue_read(1, second);
+      check_read("first read of bank 1 without drops", first);
+      check_read("second read of bank 1 without drops", second, 0);
+
+      phase("every drop counted once");
+      expect_tally("reads back to back");
+    endtask
+
+    // ------------------------------------------------------------------
+    // Saturated counters read and cleared
+
+    task test_read_saturated();
+      int unsigned start;
+      int unsigned r;
+      int unsigned last;
+      restart();
+      clear_tally();
+
+      phase("both return ports to bank 3 for 32,770 cycles");
+      start = cycle + 4;
+      last = start + 32770 - 1;
+      for (int unsigned n = start; n <= last; n++) begin
+        drop_at(0, 3, n);
+        drop_at(1, 7, n);
+      end
+      while (cycle < last + 4) tick();
+
+      phase("bank 3 saturated, read with drops on both ports in r - 3 and r - 2 and on port 0 after");
+      start = cycle + 8;
+      r = start + 7;
+      for (int unsigned n = cycle + 2; n <= r + 5; n++) drop_at(0, 11, n);
+      drop_at(1, 15, r - 3);
+      drop_at(1, 19, r - 2);
+      read_planned("bank 3 saturated", 3, start, STATUS_LIMIT);
+      while (cycle < r + 8) tick();
+      read_now("bank 3 after the clear", 3, 9);
+      read_now("bank 3 after two reads", 3, 0);
+    endtask
+
+    // ------------------------------------------------------------------
+    // Reads next to packets that disable or enable a window
+
+    task test_read_disable();
+      int unsigned start;
+      int unsigned s;
+      int unsigned last;
+      int unsigned changed;
+      int tag;
+      read_t read;
+      restart();
+      clear_tally();
+
+      // Returns from r - 3 of the disable on are dropped
+      phase("disable window 9, a read of bank 1 right behind it, returns in every cycle");
+      configure(9, page_of(9), 1, 9, MODE_OPEN, 10);
+      wait_idle();
+      start = cycle + 4;
+      s = start + 1;
+      last = s + 60;
+      for (int unsigned n = s - 2; n <= last; n++) return_at(0, 9, 1, n);
+      note_drops(1, s + 3, last);
+      send_at(context_packet(9, page_of(9), 1, 9, MODE_DISABLED), start, tag);
+      issue_read(1, read);
+      expect_first_beats("disable, then read", '{0}, '{start});
+      expect_answer("disable", tag, s + 6);
+      check_read("read behind the disable", read);
+      check_equal("read behind the disable: drops from r - 3 of the disable to its own r - 3", replied[1], int'(last_answer - s - 5));
+      while (cycle < last + 4) tick();
+      read_now("bank 1 after the returns", 1, int'(last - last_answer + 3));
+      expect_credit(9, 15, 0, 1);
+
+      phase("a read of bank 1, a packet that disables window 13 right behind it, returns in every cycle");
+      configure(13, page_of(13), 1, 13, MODE_OPEN, 10);
+      wait_idle();
+      start = cycle + 4;
+      s = start + 1;
+      last = s + 80;
+      for (int unsigned n = s - 2; n <= last; n++) return_at(1, 13, 1, n);
+      issue_read(1, read, start);
+      send_at(context_packet(13, page_of(13), 1, 13, MODE_DISABLED), 0, tag);
+      expect_first_beats("read, then disable", '{0}, '{start});
+      expect_answer("read ahead of the disable", read.tag, s + 6);
+      check_read("read ahead of the disable", read, 0);
+      wait_answer("disable behind the read", tag, changed);
+      $display("[%0d] disable answered in cycle %0d, %0d cycles after the read", cycle, changed, changed - (s + 6));
+      if (changed > last) fail("the disable came after the last return");
+      note_drops(1, changed - 3, last);
+      while (cycle < last + 4) tick();
+      read_now("bank 1 after the disable", 1, int'(last - changed + 4));
+      expect_credit(13, min_int(10 + int'(changed - 4 - (s - 2) + 1), 128), 0, 1);
+
+      // Returns up to r - 4 of the enable are dropped
+      phase("open disabled window 17, a read of bank 1 right behind it, returns in every cycle");
+      send_config(credit_packet(17, 10, 0));
+      wait_idle();
+      start = cycle + 4;
+      s = start + 1;
+      last = s + 60;
+      for (int unsigned n = s - 2; n <= last; n++) return_at(0, 17, 1, n);
+      note_drops(1, s - 2, s + 2);
+      send_at(context_packet(17, page_of(17), 1, 17, MODE_OPEN), start, tag);
+      issue_read(1, read);
+      expect_first_beats("open, then read", '{0}, '{start});
+      expect_answer("open", tag, s + 6);
+      check_read("read behind the open", read, 5);
+      while (cycle < last + 4) tick();
+      read_now("bank 1 after the open", 1, 0);
+      expect_credit(17, 10 + int'(last - (s + 3) + 1), 0, 1);
+
+      phase("a read of bank 1, a packet that opens disabled window 21 right behind it, returns in every cycle");
+      send_config(credit_packet(21, 10, 0));
+      wait_idle();
+      start = cycle + 4;
+      s = start + 1;
+      last = s + 80;
+      for (int unsigned n = s - 2; n <= last; n++) return_at(1, 21, 1, n);
+      issue_read(1, read, start);
+      send_at(context_packet(21, page_of(21), 1, 21, MODE_OPEN), 0, tag);
+      expect_first_beats("read, then open", '{0}, '{start});
+      expect_answer("read ahead of the open", read.tag, s + 6);
+      note_drops(1, s - 2, s + 3);
+      check_read("read ahead of the open", read, 6);
+      wait_answer("open behind the read", tag, changed);
+      $display("[%0d] open answered in cycle %0d, %0d cycles after the read", cycle, changed, changed - (s + 6));
+      if (changed > last) fail("the open came after the last return");
+      note_drops(1, s + 4, changed - 4);
+      while (cycle < last + 4) tick();
+      read_now("bank 1 after the open", 1, int'(changed - 4 - (s + 4) + 1));
+      expect_credit(21, 10 + int'(last - (changed - 3) + 1), 0, 1);
+
+      phase("every drop counted once");
+      expect_tally("reads next to disables and opens");
+    endtask
+
+    // ------------------------------------------------------------------
+    // Reads that clear nothing
+
+    task test_read_others();
+      int unsigned start;
+      int counters [4];
+      config_t packet;
+      line_words_t words;
+      logic [63:0] value;
+      restart();
+      clear_tally();
+
+      phase("drops in every bank, bank b taking b + 1");
+      wait_idle();
+      start = cycle + 4;
+      for (int b = 0; b < CREDIT_BANKS; b++) begin
+        for (int k = 0; k <= b; k++) drop_at(k % 2, 4 * k + b, start + 4 * b + k);
+      end
+      tick(24);
+
+      phase("invalid reads: counters 16, 28, 140 and 255, a double error, port 1, operation 7");
+      counters = '{STATUS_COUNTERS, 28, 140, 255};
+      foreach (counters[i]) send_config(read_packet(OP_READ_STATUS, 0, counters[i]));
+      packet = read_packet(OP_READ_STATUS, 0, STATUS_DROPS);
+      words = encode_line(config_words(packet));
+      send_words(0, make_header(OPCODE_CONFIG, 0, take_tag(0)), flip(flip(words, 2, 5), 2, 40));
+      packet = read_packet(OP_READ_STATUS, 0, STATUS_DROPS + 1);
+      send_words(1, make_header(OPCODE_CONFIG, 0, take_tag(1)), encode_line(config_words(packet)));
+      packet = read_packet(OP_READ_STATUS, 0, STATUS_DROPS + 2);
+      packet.operation = 7;
+      send_config(packet);
+      wait_responses();
+
+      phase("other operations with a drop counter's number in the counter field");
+      packet = read_packet(OP_READ_CONTEXT, 0, STATUS_DROPS);
+      send_config(packet);
+      packet = read_packet(OP_READ_CREDIT, 1, STATUS_DROPS + 1);
+      send_config(packet);
+      packet = credit_packet(2, 0, 0);
+      packet.counter = STATUS_DROPS + 2;
+      send_config(packet);
+      packet = context_packet(3, page_of(3), 0, 3, MODE_DISABLED);
+      packet.counter = STATUS_DROPS + 3;
+      send_config(packet);
+      packet = '{default: 0};
+      packet.operation = OP_WRITE_MASK;
+      packet.counter = STATUS_DROPS;
+      send_config(packet);
+      wait_idle();
+
+      phase("reads of status counters 0 to 11");
+      for (int n = 0; n < STATUS_DROPS; n++) begin
+        read_back(OP_READ_STATUS, 0, n, value);
+        $display("[%0d] status counter %0d: %0d", cycle, n, value[15:0]);
+      end
+      read_back(OP_READ_STATUS, 0, STATUS_CONFIG_REJECT, value, 64'd6, 1);
+
+      phase("the drop counters kept every drop");
+      for (int b = 0; b < CREDIT_BANKS; b++) read_now("after reads that clear nothing", b, b + 1);
+      expect_tally("reads that clear nothing");
+    endtask
+
+    // ------------------------------------------------------------------
+    // Reset between reads
+
+    task test_read_reset();
+      int unsigned start;
+      int unsigned first;
+      int unsigned last;
+      read_t read;
+      restart();
+      clear_tally();
+
+      phase("drops in every bank, a read of bank 0, more drops, then reset");
+      wait_idle();
+      start = cycle + 4;
+      for (int b = 0; b < CREDIT_BANKS; b++) begin
+        drop_at(0, b, start + b);
+        drop_at(1, 4 + b, start + b);
+      end
       tick(12);
-      expect_drops("bank 1 held at 65,535");
+      read_now("bank 0 before the reset", 0, 2);
+      start = cycle + 4;
+      drop_at(0, 8, start);
+      drop_at(1, 9, start);
+      tick(10);
+      reset_now(2);
+      clear_tally();
+      release_reset();
+      wait_ready();
+
+      phase("every counter reads 0 after the reset");
+      for (int b = 0; b < CREDIT_BANKS; b++) read_now("after the reset", b, 0);
+
+      phase("reset after a read of bank 3 is answered, before its reply");
+      start = cycle + 4;
+      for (int k = 0; k < 3; k++) drop_at(k % 2, 3 + 4 * k, start + k);
+      tick(10);
+      issue_read(3, read);
+      while (!answer_cycle[0].exists(read.tag)) tick();
+      if (reply_seen.exists(read.packet.reply_address)) fail("the reply was pushed in its response cycle");
+      reset_now(2);
+      clear_tally();
+      release_reset();
+      wait_ready();
+      read_now("bank 3 after a reset that took its reply", 3, 0);
+
+      phase("a read of bank 2, then returns through reset and initialization, then reads");
+      start = cycle + 4;
+      for (int k = 0; k < 4; k++) drop_at(k % 2, 2 + 4 * k, start + k);
+      tick(10);
+      read_now("bank 2 before the reset", 2, 4);
+      reset_now(1);
+      clear_tally();
+      first = cycle + 1;
+      last = first + 340;
+      for (int unsigned n = first; n <= last; n++) drop_at(0, 6, n);
+      tick(1);
+      release_reset();
+      wait_ready();
+      $display("[%0d] ing0_ready rose in cycle %0d, returns to window 6 from cycle %0d to %0d", cycle, ready_cycle, first, last);
+      tick(5);
+      read_now("bank 2 after the reset, during the returns", 2);
+      check_equal("bank 2 after the reset: drops from the rise of ing0_ready to r - 3", replied[2], int'(last_answer - 3 - ready_cycle + 1));
+      while (cycle < last + 4) tick();
+      read_now("bank 2 after the returns", 2);
+
+      phase("every drop counted once");
+      expect_tally("reads around resets");
+    endtask
+
+    // ------------------------------------------------------------------
+    // A read whose own line in staging 0 takes a double error from the
+    // error mask. The reply replaces that line's words, so the bench expects
+    // an ordinary reply, and the read clears the counter either way.
+
+    task test_read_masked();
+      int unsigned start;
+      int unsigned r;
+      config_t packet;
+      restart();
+      clear_tally();
+
+      phase("open window 40 for a paste after the read");
+      configure(40, page_of(40), 0, 40);
+      wait_idle();
+
+      phase("three drops in bank 1, then two check bits of the next line into staging 0 flipped");
+      start = cycle + 4;
+      drop_at(0, 1, start);
+      drop_at(1, 5, start);
+      drop_at(0, 9, start + 1);
+      packet = '{default: 0};
+      packet.operation = OP_WRITE_MASK;
+      packet.mask0 = 8'h03;
+      send_config(packet);
+      wait_responses();
+      tick(12);
+
+      phase("a read of bank 1 on that line, with drops in r - 3 and r - 2");
+      start = cycle + 4;
+      r = start + 7;
+      drop_at(0, 13, r - 3);
+      drop_at(1, 17, r - 2);
+      read_planned("bank 1 read on the masked line", 1, start, 4);
+      tick(4);
+      read_now("bank 1 after the masked read", 1, 1);
+
+      phase("a paste on ingress 0 after the masked read is pushed clean");
+      paste(0, 40);
+      wait_idle();
+      expect_status(STATUS_UNCORRECTABLE_STAGING, 0);
+      expect_status(STATUS_CORRECTED_STAGING, 0);
+
+      phase("every drop counted once");
+      expect_tally("masked read");
     endtask
 
     // ------------------------------------------------------------------
@@ -2531,6 +3144,34 @@
           test_drop_meets();
           test_drop_saturate();
         end
+        "read_clear": begin
+          cycle_limit = cycle + 8000;
+          test_read_clear();
+        end
+        "read_pairs": begin
+          cycle_limit = cycle + 8000;
+          test_read_pairs();
+        end
+        "read_saturated": begin
+          cycle_limit = cycle + 40000;
+          test_read_saturated();
+        end
+        "read_disable": begin
+          cycle_limit = cycle + 8000;
+          test_read_disable();
+        end
+        "read_others": begin
+          cycle_limit = cycle + 8000;
+          test_read_others();
+        end
+        "read_reset": begin
+          cycle_limit = cycle + 8000;
+          test_read_reset();
+        end
+        "read_masked": begin
+          cycle_limit = cycle + 8000;
+          test_read_masked();
+        end
         default: fail($sformatf("no run named %s", name));
       endcase
       if (name != "selftest") begin
diff -ruN a/tb/runs.txt b/tb/runs.txt
--- a/tb/runs.txt
+++ b/tb/runs.txt
@@ -13,3 +13,10 @@
 +test=full_break
 +test=config_break
 +test=drops
++test=read_clear
++test=read_pairs
++test=read_saturated
++test=read_disable
++test=read_others
++test=read_reset
++test=read_masked
