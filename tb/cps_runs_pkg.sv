// Alliston-CPS testbench runs

package cps_runs_pkg;
  import cps_ref_pkg::*;
  import cps_bench_pkg::*;

  class cps_runs extends cps_bench;
    int framing [2];

    task expect_pastes(string what, int accepted_before [2], int rejected_before [2], int accept0, int reject0, int accept1, int reject1);
      check_equal({what, ": port 0 accepted"}, accepted_port[0] - accepted_before[0], accept0);
      check_equal({what, ": port 0 rejected"}, rejected_port[0] - rejected_before[0], reject0);
      check_equal({what, ": port 1 accepted"}, accepted_port[1] - accepted_before[1], accept1);
      check_equal({what, ": port 1 rejected"}, rejected_port[1] - rejected_before[1], reject1);
    endtask

    function logic [41:0] page_of(int window, int generation = 0);
      return 42'h400 + 42'(window) * 42'h40 + 42'(generation) * 42'h10_0000;
    endfunction

    // Check that each planned header went in exactly in its cycle. Call it
    // before the first of them is answered, while all are still pending.
    task expect_first_beats(string what, int ports [$], int unsigned at [$]);
      int unsigned latest;
      latest = 0;
      foreach (at[i]) if (at[i] > latest) latest = at[i];
      while (cycle <= latest) tick();
      foreach (at[i]) begin
        bit found;
        found = 0;
        for (int k = 0; k < pending[ports[i]].size(); k++) if (lines[pending[ports[i]][k]].first_cycle == at[i]) found = 1;
        if (!found) fail($sformatf("%s: no header on port %0d in cycle %0d", what, ports[i], at[i]));
      end
    endtask

    task read_clamps(output int count);
      logic [63:0] value;
      read_back(OP_READ_STATUS, 0, STATUS_CLAMP, value);
      count = int'(value[15:0]);
    endtask

    // ------------------------------------------------------------------
    // Sustained workload: both ports at full rate, one cycle apart

    task test_workload();
      int unsigned start;
      int begin_count;
      int end_count;
      real rate;
      int per_port;
      per_port = 1296;
      start_run();

      phase("configure eight windows, two per credit bank");
      for (int w = 0; w < 8; w++) begin
        configure(w, page_of(w), 1, 16 + w);
        consumer_on[w] = 1;
      end
      wait_responses();

      phase("both ports at full rate, one cycle apart");
      start = cycle + 2;
      for (int i = 0; i < per_port; i++) begin
        paste(0, i % 4, 0, 0, (i == 0) ? start : 0);
        paste(1, 4 + (i + 1) % 4, 0, 0, (i == 0) ? start + 1 : 0);
      end

      // Count lines over a steady window well inside the traffic
      while (cycle < start + 400) tick();
      begin_count = pushed;
      while (cycle < start + 2400) tick();
      end_count = pushed;
      rate = 100.0 * real'(end_count - begin_count) / 2000.0;
      $display("[%0d] lines pushed from cycle %0d to %0d: %0d", cycle, start + 400, start + 2400, end_count - begin_count);
      $display("FIGURE line_rate_pct %0.1f", rate);
      if (end_count - begin_count < 2000) fail($sformatf("%0d lines pushed in 2000 cycles, the block pushes one line per cycle", end_count - begin_count));

      wait_idle();
      check_equal("workload pastes rejected", rejected_port[0] + rejected_port[1], 0);
      check_equal("workload lines pushed", pushed, 2 * per_port);
      check_equal("workload pushes on port 0", pushed_port[0], per_port);
    endtask

    // ------------------------------------------------------------------
    // Both ports on one window, one bank, and returns next to pastes

    task test_shared();
      int begin_count;
      int unsigned start;
      int accepted_before [2];
      int rejected_before [2];
      start_run();

      phase("both ports on one window at full rate, one cycle apart");
      configure(10, page_of(10), 2, 10);
      consumer_on[10] = 1;
      wait_responses();
      accepted_before = accepted_port;
      rejected_before = rejected_port;
      start = cycle + 2;
      for (int i = 0; i < 150; i++) begin
        paste(0, 10, 0, 0, (i == 0) ? start : 0);
        paste(1, 10, 0, 0, (i == 0) ? start + 1 : 0);
      end
      while (cycle < start + 60) tick();
      begin_count = pushed;
      while (cycle < start + 260) tick();
      check_equal("lines pushed in 200 cycles with both ports on one window", pushed - begin_count, 200);
      wait_idle();
      expect_pastes("one window", accepted_before, rejected_before, 150, 0, 150, 0);

      phase("both ports on one window in the same cycle, 63 credits");
      configure(11, page_of(11), 0, 11, MODE_OPEN, 63);
      wait_responses();
      accepted_before = accepted_port;
      rejected_before = rejected_port;
      start = cycle + 2;
      for (int i = 0; i < 40; i++) begin
        paste(0, 11, 0, 0, (i == 0) ? start : 0);
        paste(1, 11, 0, 0, (i == 0) ? start : 0);
      end
      wait_idle();
      expect_pastes("same-cycle merges", accepted_before, rejected_before, 32, 8, 31, 9);
      expect_credit(11, 0, 63, 0);

      phase("both ports on two windows of one bank in the same cycle");
      configure(12, page_of(12), 1, 12);
      configure(16, page_of(16), 1, 16);
      consumer_on[12] = 1;
      consumer_on[16] = 1;
      wait_responses();
      start = cycle + 2;
      for (int i = 0; i < 60; i++) begin
        paste(0, 12, 0, 0, (i == 0) ? start : 0);
        paste(1, 16, 0, 0, (i == 0) ? start : 0);
      end
      wait_idle();
      if (meetings < 30) fail($sformatf("only %0d bank meetings seen", meetings));

      phase("returns one cycle ahead of each port 0 paste (port 1 sees none)");
      configure(20, page_of(20), 0, 20, MODE_OPEN, 0);
      configure(24, page_of(24), 0, 24, MODE_OPEN, 0);
      configure(28, page_of(28), 0, 28, MODE_OPEN, 0);
      wait_responses();
      accepted_before = accepted_port;
      rejected_before = rejected_port;
      start = cycle + 4;
      for (int k = 0; k < 20; k++) begin
        return_at(k % 2, 20, 1, start + 2 * k);
        paste(0, 20, 0, 0, (k == 0) ? start + 1 : 0);
        paste(1, 20, 0, 0, (k == 0) ? start + 2 : 0);
      end
      wait_idle();
      expect_pastes("returns before port 0", accepted_before, rejected_before, 20, 0, 0, 20);

      phase("returns one cycle ahead of each port 1 paste, with returns to a second window of the bank");
      accepted_before = accepted_port;
      rejected_before = rejected_port;
      start = cycle + 4;
      for (int k = 0; k < 20; k++) begin
        return_at(k % 2, 24, 1, start + 2 * k + 1);
        return_at(1 - k % 2, 28, 2, start + 2 * k + 1);
        paste(0, 24, 0, 0, (k == 0) ? start + 1 : 0);
        paste(1, 24, 0, 0, (k == 0) ? start + 2 : 0);
      end
      wait_idle();
      expect_pastes("returns before port 1", accepted_before, rejected_before, 0, 20, 20, 0);
      expect_credit(28, 40, 0, 0);

      phase("two returns to one window in one cycle, then pastes of both ports");
      configure(32, page_of(32), 0, 32, MODE_OPEN, 0);
      wait_responses();
      accepted_before = accepted_port;
      rejected_before = rejected_port;
      start = cycle + 4;
      return_at(0, 32, 1, start);
      return_at(1, 32, 1, start);
      paste(0, 32, 0, 0, start + 1);
      paste(1, 32, 0, 0, start + 1);
      paste(0, 32);
      wait_idle();
      expect_pastes("two returns", accepted_before, rejected_before, 1, 1, 1, 0);

      phase("a return in the cycle of a paste counts only for the next");
      configure(36, page_of(36), 0, 36, MODE_OPEN, 0);
      wait_responses();
      accepted_before = accepted_port;
      rejected_before = rejected_port;
      start = cycle + 4;
      return_at(1, 36, 1, start);
      paste(0, 36, 0, 0, start);
      paste(1, 36, 0, 0, start + 1);
      wait_idle();
      expect_pastes("return beside a paste", accepted_before, rejected_before, 0, 1, 1, 0);
      expect_credit(36, 0, 1, 0);

      phase("one credit, port 1 pastes three cycles apart");
      configure(70, page_of(70), 0, 70, MODE_OPEN, 1);
      wait_idle();
      accepted_before = accepted_port;
      rejected_before = rejected_port;
      start = cycle + 4;
      paste(1, 70, 0, 0, start);
      paste(1, 70, 0, 0, start + 3);
      expect_first_beats("port 1 three cycles apart", '{1, 1}, '{start, start + 3});
      wait_idle();
      expect_pastes("port 1 three cycles apart", accepted_before, rejected_before, 0, 0, 1, 1);
      expect_credit(70, 0, 1, 0);

      phase("one credit, port 1 then port 0 one cycle later");
      send_config(credit_packet(70, 1, 1));
      wait_idle();
      accepted_before = accepted_port;
      rejected_before = rejected_port;
      start = cycle + 4;
      paste(1, 70, 0, 0, start);
      paste(0, 70, 0, 0, start + 1);
      expect_first_beats("port 1 then port 0", '{1, 0}, '{start, start + 1});
      wait_idle();
      expect_pastes("port 1 then port 0", accepted_before, rejected_before, 0, 1, 1, 0);
      expect_credit(70, 0, 2, 0);

      phase("one credit, port 0 then port 1 two cycles later");
      send_config(credit_packet(70, 1, 2));
      wait_idle();
      accepted_before = accepted_port;
      rejected_before = rejected_port;
      start = cycle + 4;
      paste(0, 70, 0, 0, start);
      paste(1, 70, 0, 0, start + 2);
      expect_first_beats("port 0 then port 1", '{0, 1}, '{start, start + 2});
      wait_idle();
      expect_pastes("port 0 then port 1", accepted_before, rejected_before, 1, 0, 0, 1);
      expect_credit(70, 0, 3, 0);

      phase("empty window with a line outstanding, return then paste a cycle later");
      configure(71, page_of(71), 0, 71, MODE_OPEN, 1);
      paste(0, 71);
      wait_idle();
      expect_credit(71, 0, 1, 0);
      accepted_before = accepted_port;
      rejected_before = rejected_port;
      start = cycle + 4;
      return_at(0, 71, 1, start);
      paste(0, 71, 0, 0, start + 1);
      expect_first_beats("return then paste", '{0}, '{start + 1});
      wait_idle();
      expect_pastes("return then paste", accepted_before, rejected_before, 1, 0, 0, 0);
      expect_credit(71, 0, 2, 0);

      phase("empty window with two lines outstanding, return and paste in one cycle");
      accepted_before = accepted_port;
      rejected_before = rejected_port;
      start = cycle + 4;
      return_at(0, 71, 1, start);
      paste(1, 71, 0, 0, start);
      expect_first_beats("return beside a port 1 paste", '{1}, '{start});
      wait_idle();
      expect_pastes("return beside a port 1 paste", accepted_before, rejected_before, 0, 0, 0, 1);
      expect_credit(71, 1, 2, 0);
    endtask

    // ------------------------------------------------------------------
    // Credit exhaustion, clamping and accumulator saturation

    task test_credits();
      int unsigned start;
      int clamps_before;
      int clamps_after;
      int accepted_before [2];
      int rejected_before [2];
      start_run();

      phase("exhaust 64 credits with 70 pastes");
      configure(40, page_of(40), 0, 40);
      wait_responses();
      accepted_before = accepted_port;
      rejected_before = rejected_port;
      for (int i = 0; i < 70; i++) paste(0, 40);
      wait_idle();
      expect_pastes("exhaustion", accepted_before, rejected_before, 64, 6, 0, 0);
      expect_credit(40, 0, 0, 0);

      phase("return 10 credits, then 12 pastes");
      accepted_before = accepted_port;
      rejected_before = rejected_port;
      return_at(1, 40, 10, cycle + 2);
      tick(4);
      for (int i = 0; i < 12; i++) paste(0, 40);
      wait_idle();
      expect_pastes("after return", accepted_before, rejected_before, 10, 2, 0, 0);

      phase("return twice 64 to an empty window of 64");
      return_at(0, 40, 64, cycle + 2);
      return_at(1, 40, 64, cycle + 3);
      tick(6);
      expect_credit(40, 64, 10, 0);

      phase("return 10 to a window holding 60 of 64");
      configure(41, page_of(41), 0, 41, MODE_OPEN, 60);
      wait_responses();
      return_at(0, 41, 10, cycle + 2);
      tick(6);
      expect_credit(41, 64, 0, 0);

      phase("two returns of 65,536 in one cycle to an empty window of 65,536");
      configure(42, page_of(42), 10, 42, MODE_OPEN, 0);
      configure(43, page_of(43), 10, 43, MODE_OPEN, 0);
      configure(44, page_of(44), 0, 44, MODE_OPEN, 0);
      configure(45, page_of(45), 0, 45, MODE_OPEN, 5);
      wait_responses();
      start = cycle + 2;
      return_at(0, 42, 65536, start);
      return_at(1, 42, 65536, start);
      return_at(0, 43, 65536, start + 1);
      return_at(0, 44, 65536, start + 2);
      return_at(1, 44, 65536, start + 2);
      return_at(1, 45, 0, start + 3);
      tick(8);
      expect_credit(42, 65536, 0, 10);
      expect_credit(43, 65536, 0, 10);
      return_at(1, 43, 65536, cycle + 2);
      tick(6);
      expect_credit(43, 65536, 0, 10);
      expect_credit(44, 64, 0, 0);
      expect_credit(45, 5, 0, 0);

      phase("surplus return one cycle before a paste to a full window");
      configure(46, page_of(46), 0, 46);
      configure(47, page_of(47), 0, 47);
      configure(48, page_of(48), 0, 48);
      wait_responses();
      start = cycle + 4;
      return_at(0, 46, 1, start);
      paste(0, 46, 0, 0, start + 1);
      return_at(1, 47, 1, start);
      paste(1, 47, 0, 0, start + 1);
      wait_idle();
      expect_credit(46, 63, 1, 0);
      expect_credit(47, 63, 1, 0);

      phase("surplus return in the cycle of a paste to a full window");
      start = cycle + 4;
      return_at(1, 48, 1, start);
      paste(0, 48, 0, 0, start);
      wait_idle();
      expect_credit(48, 64, 1, 0);

      phase("read the clamp counter");
      expect_status(STATUS_CLAMP, 7);

      phase("surplus return of 2 to a full window, pastes of both ports a cycle later");
      configure(64, page_of(64), 0, 64);
      wait_idle();
      read_clamps(clamps_before);
      accepted_before = accepted_port;
      rejected_before = rejected_port;
      start = cycle + 4;
      return_at(0, 64, 2, start);
      paste(0, 64, 0, 0, start + 1);
      paste(1, 64, 0, 0, start + 1);
      expect_first_beats("clamp before subtract", '{0, 1}, '{start + 1, start + 1});
      wait_idle();
      expect_pastes("clamp before subtract", accepted_before, rejected_before, 1, 0, 1, 0);
      expect_credit(64, 62, 2, 0);
      read_clamps(clamps_after);
      check_equal("clamps from the surplus return of 2", clamps_after - clamps_before, 1);

      phase("two lines outstanding, returns of 1 on return port 0 in consecutive cycles");
      configure(65, page_of(65), 0, 65);
      wait_responses();
      paste(0, 65);
      paste(1, 65);
      wait_idle();
      expect_credit(65, 62, 2, 0);
      read_clamps(clamps_before);
      start = cycle + 4;
      return_at(0, 65, 1, start);
      return_at(0, 65, 1, start + 1);
      tick(8);
      expect_credit(65, 64, 2, 0);
      read_clamps(clamps_after);
      check_equal("clamps from returns that fill the window exactly", clamps_after - clamps_before, 0);

      phase("64 lines outstanding, returns of 65,536 on both ports in one cycle");
      configure(66, page_of(66), 0, 66);
      wait_responses();
      for (int i = 0; i < 32; i++) begin
        paste(0, 66);
        paste(1, 66);
      end
      wait_idle();
      expect_credit(66, 0, 0, 0);
      read_clamps(clamps_before);
      start = cycle + 4;
      return_at(0, 66, 65536, start);
      return_at(1, 66, 65536, start);
      tick(8);
      expect_credit(66, 64, 0, 0);
      read_clamps(clamps_after);
      check_equal("clamps from two saturating returns in one cycle", clamps_after - clamps_before, 1);
    endtask

    // ------------------------------------------------------------------
    // Configuration writes, reads and the reconfiguration sequence

    task test_config();
      int attempts;
      int unsigned start;
      int accepted_before [2];
      int rejected_before [2];
      logic [63:0] value;
      logic [63:0] want;
      config_t packet;
      start_run();

      phase("close a window with pastes of both ports around the packet");
      configure(50, page_of(50), 0, 50);
      consumer_on[50] = 1;
      wait_responses();
      accepted_before = accepted_port;
      rejected_before = rejected_port;
      start = cycle + 4;
      send_config(context_packet(50, page_of(50), 0, 50, MODE_CLOSED), 0, 0, start);
      paste(0, 50);
      paste(1, 50, 0, 0, start);
      paste(1, 50);
      paste(1, 50);
      wait_idle();
      expect_pastes("close", accepted_before, rejected_before, 0, 1, 1, 2);

      phase("open it again and paste at once");
      accepted_before = accepted_port;
      rejected_before = rejected_port;
      start = cycle + 4;
      send_config(context_packet(50, page_of(50), 0, 50, MODE_OPEN), 0, 0, start);
      paste(0, 50);
      paste(0, 50);
      paste(1, 50, 0, 0, start + 2);
      paste(1, 50);
      wait_idle();
      expect_pastes("open", accepted_before, rejected_before, 2, 0, 2, 0);

      phase("disable it and paste two cycles after the packet");
      accepted_before = accepted_port;
      rejected_before = rejected_port;
      start = cycle + 4;
      send_config(context_packet(50, page_of(50), 0, 50, MODE_DISABLED), 0, 0, start);
      paste(1, 50, 0, 0, start + 3);
      paste(0, 50);
      wait_idle();
      expect_pastes("disable", accepted_before, rejected_before, 0, 1, 0, 1);

      phase("returns to a disabled window are applied");
      expect_credit(50, 64, 5, 0);
      configure(50, page_of(50), 0, 50, MODE_DISABLED, 20, 6);
      wait_responses();
      return_at(0, 50, 3, cycle + 2);
      tick(6);
      expect_credit(50, 23, 6, 0);

      phase("size and count written back to back, pastes at once");
      configure(51, page_of(51), 0, 51);
      consumer_on[51] = 0;
      wait_responses();
      accepted_before = accepted_port;
      rejected_before = rejected_port;
      send_config(context_packet(51, page_of(51), 3, 51, MODE_OPEN));
      send_config(credit_packet(51, 512, 5));
      for (int i = 0; i < 3; i++) paste(0, 51);
      wait_last_beat(0, 7);
      for (int i = 0; i < 3; i++) paste(1, 51, 0, 0, (i == 0) ? cycle + 1 : 0);
      wait_idle();
      expect_pastes("size then count", accepted_before, rejected_before, 3, 0, 3, 0);
      expect_credit(51, 506, 11, 3);
      send_config(credit_packet(51, 100, 0));
      send_config(context_packet(51, page_of(51), 1, 51, MODE_OPEN));
      send_config(credit_packet(51, 128, 0));
      paste(0, 51);
      wait_idle();
      expect_credit(51, 127, 1, 1);

      phase("close, wait for the count, disable, reconfigure, open");
      configure(52, page_of(52), 0, 52);
      consumer_on[52] = 1;
      consumer_delay_min = 20;
      consumer_delay_max = 60;
      wait_responses();
      for (int i = 0; i < 30; i++) begin
        paste(0, 52);
        paste(1, 52);
      end
      tick(30);
      send_config(context_packet(52, page_of(52), 0, 52, MODE_CLOSED));
      for (int i = 0; i < 4; i++) paste(1, 52);
      attempts = 0;
      do begin
        tick(10);
        read_back(OP_READ_CREDIT, 52, 0, value);
        attempts++;
      end while (int'(value[16:0]) != 64 && attempts < 30);
      $display("[%0d] window 52 count %0d after %0d reads", cycle, value[16:0], attempts);
      if (int'(value[16:0]) != 64) fail($sformatf("window 52 count stayed at %0d after closing", value[16:0]));
      consumer_delay_min = 6;
      consumer_delay_max = 14;
      send_config(context_packet(52, page_of(52), 0, 52, MODE_DISABLED));
      send_config(context_packet(52, page_of(52, 1), 1, 99, MODE_DISABLED));
      send_config(credit_packet(52, 128, 0));
      send_config(context_packet(52, page_of(52, 1), 1, 99, MODE_OPEN));
      for (int i = 0; i < 20; i++) paste(i % 2, 52);
      wait_idle();
      want = '0;
      want[41:0] = page_of(52, 1);
      want[45:42] = 4'd1;
      want[53:46] = 8'd99;
      want[55:54] = 2'(MODE_OPEN);
      read_back(OP_READ_CONTEXT, 52, 0, value, want, 1);

      phase("wide base, count and tail values, read back and pasted to");
      configure(54, 42'h2aa_aaaa_aaaa, 10, 8'h55, MODE_OPEN, 40000, 16'ha5a5);
      wait_responses();
      expect_credit(54, 40000, 16'ha5a5, 10);
      want = '0;
      want[41:0] = 42'h2aa_aaaa_aaaa;
      want[45:42] = 4'd10;
      want[53:46] = 8'h55;
      want[55:54] = 2'(MODE_OPEN);
      read_back(OP_READ_CONTEXT, 54, 0, value, want, 1);
      send_config(credit_packet(54, 25535, 16'hfffe));
      for (int i = 0; i < 4; i++) paste(0, 54);
      wait_idle();
      expect_credit(54, 25531, 2, 10);
      configure(55, 42'h155_5555_5555, 10, 8'haa, MODE_OPEN, 65536, 16'h5a5a);
      wait_responses();
      expect_credit(55, 65536, 16'h5a5a, 10);

      phase("invalid packets change nothing");
      packet = context_packet(53, page_of(53), 11, 53, MODE_OPEN);
      send_config(packet);
      packet = context_packet(53, page_of(53), 0, 53, 2);
      send_config(packet);
      packet = read_packet(OP_READ_STATUS, 0, 12);
      send_config(packet);
      packet = '{default: 0};
      packet.window = 53;
      send_config(packet);
      packet.operation = 7;
      send_config(packet);
      packet.operation = 15;
      send_config(packet);
      wait_responses();
      want = '0;
      read_back(OP_READ_CONTEXT, 53, 0, value, want, 1);
      expect_status(STATUS_CONFIG_REJECT, 6);

      phase("reads back to back, with pastes behind them");
      for (int i = 0; i < 3; i++) send_config(read_packet(OP_READ_CREDIT, 51));
      send_config(read_packet(OP_READ_CONTEXT, 51));
      paste(0, 52);
      paste(0, 52);
      wait_idle();

      phase("a CONFIG with a delayed second beat");
      send_config(read_packet(OP_READ_CONTEXT, 52), 0, 9);
      paste(0, 52, 0, 0);
      wait_idle();

    endtask

    // ------------------------------------------------------------------
    // Delayed second beats and framing errors

    task test_framing();
      int accepted_before [2];
      int rejected_before [2];
      int low_cycles [2];
      int waited;
      line_words_t words;
      int gaps [7];
      gaps = '{1, 2, 3, 5, 8, 13, 20};
      start_run();
      framing[0] = 0;
      framing[1] = 0;

      phase("fill the staging slots with earlier lines");
      configure(60, page_of(60), 1, 60);
      configure(61, page_of(61), 1, 61);
      configure(62, page_of(62), 0, 62, MODE_DISABLED);
      consumer_on[60] = 1;
      consumer_on[61] = 1;
      wait_responses();
      for (int i = 0; i < 100; i++) begin
        paste(0, 60);
        paste(1, 61);
      end
      wait_idle();

      phase("second beats delayed by 1 to 20 cycles");
      accepted_before = accepted_port;
      rejected_before = rejected_port;
      for (int i = 0; i < 7; i++) begin
        paste(0, 60, 0, gaps[i]);
        paste(1, 61, i, gaps[6 - i]);
        paste(0, 61);
        paste(1, 60, 0, gaps[i]);
      end
      wait_idle();
      expect_pastes("delayed second beats", accepted_before, rejected_before, 14, 0, 14, 0);

      phase("rejected lines whose second beat comes after the decision, more than a staging holds");
      accepted_before = accepted_port;
      rejected_before = rejected_port;
      for (int i = 0; i < 140; i++) begin
        paste(0, 62, 0, 6);
        paste(1, 62, 0, 6);
      end
      for (int i = 0; i < 4; i++) begin
        paste(0, 60);
        paste(1, 61);
      end
      wait_idle(3000);
      expect_pastes("rejected open lines", accepted_before, rejected_before, 4, 140, 4, 140);

      phase("a second beat where a first is due");
      send_beat(0, 0, '0, {4{secded_word(64'h1234)}});
      send_beat(1, 0, '0, {4{secded_word(64'h5678)}}, 3);
      framing[0]++;
      framing[1]++;
      paste(0, 60);
      paste(1, 61);
      wait_idle();

      phase("a first beat where a second is due");
      accepted_before = accepted_port;
      rejected_before = rejected_port;
      words = encode_line(random_data());
      send_beat(0, 1, make_header(OPCODE_PASTE, 60, take_tag(0)), words[3:0]);
      paste(0, 60);
      words = encode_line(random_data());
      send_beat(1, 1, make_header(OPCODE_PASTE, 61, take_tag(1)), words[3:0], 2);
      paste(1, 61, 12);
      words = encode_line(random_data());
      send_beat(0, 1, make_header(OPCODE_PASTE, 62, take_tag(0)), words[3:0]);
      paste(0, 60, 25);
      framing[0] += 2;
      framing[1]++;
      wait_idle();
      expect_pastes("broken lines", accepted_before, rejected_before, 3, 1, 2, 0);

      phase("a broken CONFIG changes nothing");
      words = encode_line(config_words(context_packet(60, page_of(60, 3), 5, 7, MODE_OPEN)));
      send_beat(0, 1, make_header(OPCODE_CONFIG, 60, take_tag(0)), words[3:0]);
      paste(0, 60);
      framing[0]++;
      wait_idle();
      expect_credit(60, 128, 123, 1);
      expect_status(STATUS_CONFIG_REJECT, 1);
      expect_status(STATUS_FRAMING, framing[0]);
      expect_status(STATUS_FRAMING + 1, framing[1]);

      phase("opcodes that are not taken");
      accepted_before = accepted_port;
      rejected_before = rejected_port;
      send_words(0, make_header(0, 60, take_tag(0)), encode_line('0));
      send_words(0, make_header(3, 60, take_tag(0)), encode_line('0));
      send_words(0, make_header(15, 60, take_tag(0)), encode_line('0));
      send_words(1, make_header(OPCODE_CONFIG, 61, take_tag(1)), encode_line(config_words(context_packet(61, page_of(61, 2), 0, 1, MODE_DISABLED))));
      send_words(1, make_header(7, 61, take_tag(1)), encode_line('0));
      paste(0, 60);
      paste(1, 61);
      paste(0, 60, 0, 0);
      paste(1, 61, 0, 0);
      wait_idle();
      expect_pastes("other opcodes", accepted_before, rejected_before, 2, 0, 2, 0);
      expect_credit(61, 128, 123, 1);

      phase("reserved header bits are ignored");
      send_words(0, make_header(OPCODE_PASTE, 60, take_tag(0), 20'hfffff), encode_line(random_data()));
      send_words(1, make_header(OPCODE_PASTE, 61, take_tag(1), 20'ha5a5a), encode_line(random_data()));
      wait_idle();

      // Use more lines than a staging holds, so that the decision comes
      // ahead of the second beat in every slot
      phase("accepted lines whose second beat comes after the decision, more than a staging holds");
      accepted_before = accepted_port;
      rejected_before = rejected_port;
      for (int i = 0; i < 130; i++) begin
        paste(0, 60, 0, 10 + i % 4);
        paste(1, 61, 0, 10 + (i + 2) % 4);
      end
      wait_idle(3000);
      expect_pastes("accepted open lines", accepted_before, rejected_before, 130, 0, 130, 0);

      // Every slot has now closed a line after its decision, rejected and
      // accepted, and each must still take a line
      phase("both push ports held until each ingress stops");
      configure(66, page_of(66), 2, 66);
      configure(67, page_of(67), 2, 67);
      consumer_on[66] = 1;
      consumer_on[67] = 1;
      wait_responses();
      fabric_hold[0] = 1;
      fabric_hold[1] = 1;
      for (int i = 0; i < 140; i++) begin
        paste(0, 66);
        paste(1, 67);
      end
      low_cycles = '{0, 0};
      waited = 0;
      while ((low_cycles[0] < 40 || low_cycles[1] < 40) && waited < 1500) begin
        tick();
        waited++;
        for (int p = 0; p < 2; p++) begin
          if (pins.ing_ready[p] === 1'b0 && beats[p].size() > 0) low_cycles[p]++;
          else low_cycles[p] = 0;
        end
      end
      for (int p = 0; p < 2; p++) begin
        $display("[%0d] ingress %0d stopped with %0d lines held", cycle, p, held[p]);
        if (low_cycles[p] < 40) fail($sformatf("ingress %0d never stopped with both push ports held", p));
        if (held[p] < 128 || held[p] > 129) fail($sformatf("ingress %0d stopped with %0d lines held, the staging has 128 slots", p, held[p]));
      end
      fabric_hold[0] = 0;
      fabric_hold[1] = 0;
      wait_idle(3000);
    endtask

    // ------------------------------------------------------------------
    // SEC-DED errors on entry and in the staging macros

    function line_words_t flip(line_words_t words, int word, int position);
      words[word][position] = ~words[word][position];
      return words;
    endfunction

    task test_ecc();
      line_words_t words;
      config_t packet;
      logic [63:0] value;
      logic [63:0] want;
      int corrected [2];
      int uncorrectable [2];
      corrected = '{0, 0};
      uncorrectable = '{0, 0};
      start_run();

      phase("single errors on entry");
      configure(70, page_of(70), 1, 70);
      configure(71, page_of(71), 1, 71);
      consumer_on[70] = 1;
      consumer_on[71] = 1;
      wait_responses();
      for (int i = 0; i < 12; i++) begin
        for (int p = 0; p < 2; p++) begin
          words = encode_line(random_data());
          words = flip(words, (i + p) % 8, (i < 8) ? random.below(64) : 64 + random.below(8));
          send_words(p, make_header(OPCODE_PASTE, 70 + p, take_tag(p)), words);
          corrected[p]++;
        end
      end
      words = encode_line(random_data());
      send_words(0, make_header(OPCODE_PASTE, 70, take_tag(0)), flip(flip(words, 0, 0), 7, 63));
      corrected[0] += 2;
      wait_idle();

      phase("double errors on entry");
      words = encode_line(random_data());
      send_words(0, make_header(OPCODE_PASTE, 70, take_tag(0)), flip(flip(words, 2, 5), 2, 40));
      words = encode_line(random_data());
      send_words(0, make_header(OPCODE_PASTE, 70, take_tag(0)), flip(flip(words, 5, 12), 5, 67));
      words = encode_line(random_data());
      send_words(0, make_header(OPCODE_PASTE, 70, take_tag(0)), flip(flip(words, 7, 64), 7, 71));
      uncorrectable[0] += 3;
      words = encode_line(random_data());
      send_words(1, make_header(OPCODE_PASTE, 71, take_tag(1)), flip(flip(words, 0, 1), 0, 2));
      words = encode_line(random_data());
      send_words(1, make_header(OPCODE_PASTE, 71, take_tag(1)), flip(flip(flip(words, 4, 30), 4, 31), 6, 9));
      uncorrectable[1] += 2;
      corrected[1]++;
      wait_idle();

      phase("a CONFIG with a single error in its base page word is applied");
      words = encode_line(config_words(context_packet(72, page_of(72), 0, 72, MODE_CLOSED)));
      send_words(0, make_header(OPCODE_CONFIG, 72, take_tag(0)), flip(words, 1, 17));
      corrected[0]++;
      wait_responses();
      want = '0;
      want[41:0] = page_of(72);
      want[53:46] = 8'd72;
      want[55:54] = 2'(MODE_CLOSED);
      read_back(OP_READ_CONTEXT, 72, 0, value, want, 1);

      phase("a CONFIG with a double error in its base page word changes nothing");
      words = encode_line(config_words(context_packet(72, page_of(72, 5), 3, 9, MODE_OPEN)));
      send_words(0, make_header(OPCODE_CONFIG, 72, take_tag(0)), flip(flip(words, 1, 3), 1, 44));
      uncorrectable[0]++;
      wait_responses();
      read_back(OP_READ_CONTEXT, 72, 0, value, want, 1);
      expect_status(STATUS_CONFIG_REJECT, 1);

      phase("one check bit flipped in each staging");
      packet = '{default: 0};
      packet.operation = OP_WRITE_MASK;
      packet.mask0 = 8'h01;
      packet.mask1 = 8'h80;
      send_config(packet);
      wait_responses();
      tick(12);
      paste(0, 70);
      paste(1, 71);
      paste(0, 70, 3);
      paste(1, 71, 3);
      wait_idle();

      phase("two check bits in staging 1, a data column in staging 0");
      packet.mask0 = COLUMNS[5];
      packet.mask1 = 8'h03;
      send_config(packet);
      wait_responses();
      tick(12);
      paste(0, 70);
      paste(1, 71);
      wait_idle();

      phase("four check bits in staging 0 only");
      packet.mask0 = 8'h0f;
      packet.mask1 = 8'h00;
      send_config(packet);
      wait_responses();
      tick(12);
      paste(0, 70);
      paste(1, 71);
      paste(0, 70, 2);
      wait_idle();

      phase("read the error counters");
      expect_status(STATUS_CORRECTED_ENTRY, corrected[0]);
      expect_status(STATUS_CORRECTED_ENTRY + 1, corrected[1]);
      expect_status(STATUS_UNCORRECTABLE_ENTRY, uncorrectable[0]);
      expect_status(STATUS_UNCORRECTABLE_ENTRY + 1, uncorrectable[1]);
      expect_status(STATUS_CORRECTED_STAGING, 2);
      expect_status(STATUS_CORRECTED_STAGING + 1, 1);
      expect_status(STATUS_UNCORRECTABLE_STAGING, 1);
      expect_status(STATUS_UNCORRECTABLE_STAGING + 1, 1);
      expect_status(STATUS_CONFIG_REJECT, 1);
    endtask

    // ------------------------------------------------------------------
    // A blocked push port holds every staging slot

    task test_blocked();
      int low_cycles;
      int waited;
      int pushed_before [2];
      start_run();

      phase("configure a window for each ingress port");
      configure(80, page_of(80), 3, 80);
      configure(81, page_of(81), 3, 81);
      consumer_on[80] = 1;
      consumer_on[81] = 1;
      wait_responses();

      for (int port = 0; port < 2; port++) begin
        phase($sformatf("push %0d without fabric credits until ingress %0d stops", port, port));
        fabric_hold[port] = 1;
        pushed_before = pushed_port;
        for (int i = 0; i < 300; i++) begin
          paste(port, 80 + port);
          if (i % 8 == 0) paste(port, 200);
        end
        for (int i = 0; i < 150; i++) paste(1 - port, 81 - port, 1);
        low_cycles = 0;
        waited = 0;
        while (low_cycles < 60 && waited < 2000) begin
          tick();
          waited++;
          if (pins.ing_ready[port] === 1'b0 && beats[port].size() > 0) low_cycles++;
          else low_cycles = 0;
        end
        $display("[%0d] ingress %0d stopped with %0d lines held (%0d for push 0, %0d for push 1), push 0 sent %0d, push 1 sent %0d", cycle, port,
                 held[port], waiting(port, 0), waiting(port, 1), pushed_port[0] - pushed_before[0], pushed_port[1] - pushed_before[1]);
        if (low_cycles < 60) fail($sformatf("ingress %0d never stopped while push %0d was blocked", port, port));
        if (held[port] < 128 || held[port] > 129) fail($sformatf("ingress %0d stopped with %0d lines held, the staging has 128 slots", port, held[port]));
        if (waiting(port, 1 - port) != 0) fail($sformatf("staging %0d still holds %0d lines for push %0d, which has fabric credits:%s", port, waiting(port, 1 - port), 1 - port, waiting_lines(port, 1 - port)));
        check_equal($sformatf("lines on blocked push %0d", port), pushed_port[port] - pushed_before[port], 8);
        if (pushed_port[1 - port] - pushed_before[1 - port] < 180) fail($sformatf("push %0d sent only %0d lines while push %0d was blocked", 1 - port, pushed_port[1 - port] - pushed_before[1 - port], port));
        fabric_hold[port] = 0;
        wait_idle(3000);
        tick(20);
      end

      phase("push 1 at zero fabric credits, push 0 goes on");
      fabric_hold[1] = 1;
      pushed_before = pushed_port;
      for (int i = 0; i < 60; i++) begin
        paste(0, 80);
        paste(1, 81);
      end
      waited = 0;
      while (pushed_port[0] - pushed_before[0] < 60 && waited < 600) begin
        tick();
        waited++;
      end
      check_equal("lines on push 0 while push 1 waits", pushed_port[0] - pushed_before[0], 60);
      check_equal("lines on push 1 without credits", pushed_port[1] - pushed_before[1], 8);
      fabric_hold[1] = 0;
      wait_idle();

      phase("both push ports blocked, then released");
      tick(20);
      fabric_hold[0] = 1;
      fabric_hold[1] = 1;
      pushed_before = pushed_port;
      for (int i = 0; i < 40; i++) begin
        paste(0, 80);
        paste(1, 81);
      end
      tick(200);
      check_equal("lines on push 0 while blocked", pushed_port[0] - pushed_before[0], 8);
      check_equal("lines on push 1 while blocked", pushed_port[1] - pushed_before[1], 8);
      fabric_hold[0] = 0;
      fabric_hold[1] = 0;
      wait_idle();
    endtask

    // ------------------------------------------------------------------
    // Reset in mid-line, with accesses in the first cycle after it

    // Reset from this cycle; credits, returns and beats are offered in the
    // reset cycles and in the first cycle after
    task reset_with_accesses(int length, bit extra_credit);
      int unsigned first;
      first = cycle;
      reset_now(1);
      for (int unsigned n = first + 2; n <= first + length; n++) begin
        fabric_extra[0].push_back(n);
        fabric_extra[1].push_back(n);
      end
      if (!extra_credit) begin
        void'(fabric_extra[0].pop_back());
        void'(fabric_extra[1].pop_back());
      end
      return_at(1, 9, 3, first + length - 1);
      return_at(0, 9, 7, first + length);
      pins.rise_armed = 1'b1;
      pins.rise_port = 1;
      pins.rise_window = 8'd9;
      pins.rise_count = 17'd5;
      send_config(context_packet(9, page_of(9), 0, 9, MODE_OPEN));
      paste(1, 9);
      tick(length - 1);
      release_reset();
      wait_ready();
      pins.rise_armed = 1'b0;
    endtask

    task traffic(int lines_per_port);
      configure(90, page_of(90), 1, 90);
      configure(91, page_of(91), 1, 91);
      consumer_on[90] = 1;
      consumer_on[91] = 1;
      for (int i = 0; i < lines_per_port; i++) begin
        paste(0, 90, random.chance(80) ? 0 : 1);
        paste(1, 91, (i == 0 || random.chance(20)) ? 1 : 0);
      end
    endtask

    // Count lines that a held push port lets through after reset
    task check_fabric_count(int want);
      fabric_hold[0] = 1;
      send_config(credit_packet(9, 64, 0));
      for (int i = 0; i < 24; i++) paste(1, 9);
      tick(200);
      check_equal("lines on push 0 after reset with credits held", int'(push_started[0]), want);
      fabric_hold[0] = 0;
      wait_idle();
    endtask

    // Wait for the cycle in which a port's queue holds a given number of
    // beats and the first of them transfers
    task wait_last_beat(int port, int left);
      int waited;
      waited = 0;
      while (!(beats[port].size() == left && drive_ing_valid[port] === 1'b1 && pins.ing_ready[port] === 1'b1) && waited < 200) begin
        tick();
        waited++;
      end
      if (waited >= 200) fail($sformatf("ingress %0d never reached its last %0d beats", port, left));
    endtask

    task wait_for(string what, int limit, output bit found);
      found = 0;
      for (int i = 0; i < limit && !found; i++) begin
        tick();
        case (what)
          "push0": found = pins.push_valid[0] === 1'b1 && pins.push_first[0] === 1'b1 && open_line[0] >= 0 && drive_crd_valid[0] === 1'b1;
          "push1": found = pins.push_valid[1] === 1'b1 && pins.push_first[1] === 1'b1 && open_line[1] >= 0 && pins.rsp_valid[1] === 1'b1;
          default: found = 0;
        endcase
      end
    endtask

    task test_reset();
      bit found;
      int low_cycles;
      int waited;
      start_run();
      reply_port = 1;

      phase("traffic on both ports");
      traffic(150);
      tick(120);

      phase("reset with push 0 and ingress 0 in mid-line and a return on the pins");
      for (int n = 1; n <= 300; n++) return_at(0, 200, 1, cycle + n);
      wait_for("push0", 300, found);
      if (!found) fail("no cycle with push 0 and ingress 0 in mid-line and a return");
      $display("[%0d] reset: push0 first beat %b, ingress 0 line open %0d, return %b", cycle, pins.push_first[0], open_line[0] >= 0, drive_crd_valid[0]);
      reset_with_accesses(3, 1);
      expect_credit(9, 5, 0, 0);

      phase("push 0 counts the fabric credit of the first cycle after reset");
      check_fabric_count(9);

      phase("traffic again");
      traffic(150);
      tick(120);

      phase("reset with push 1 and ingress 1 in mid-line and a response on the pins");
      wait_for("push1", 300, found);
      if (!found) fail("no cycle with push 1 and ingress 1 in mid-line and a response");
      reset_with_accesses(2, 0);
      expect_credit(9, 5, 0, 0);

      phase("reset with push 0 holding 8 lines and no fabric credit");
      traffic(60);
      fabric_hold[0] = 1;
      tick(300);
      check_equal("lines out on push 0 before reset", int'(push_started[0]), 8);
      reset_with_accesses(4, 0);
      check_fabric_count(8);

      phase("reset again during the initialization sweep");
      reset_now(2);
      release_reset();
      tick(100);
      reset_with_accesses(2, 0);
      expect_credit(9, 5, 0, 0);

      phase("reset with staging 0 full of lines for a held push port");
      configure(92, page_of(92), 2, 92);
      consumer_on[92] = 1;
      wait_responses();
      fabric_hold[0] = 1;
      for (int i = 0; i < 300; i++) paste(0, 92);
      low_cycles = 0;
      waited = 0;
      while (low_cycles < 40 && waited < 2000) begin
        tick();
        waited++;
        if (pins.ing_ready[0] === 1'b0 && beats[0].size() > 0) low_cycles++;
        else low_cycles = 0;
      end
      $display("[%0d] ingress 0 stopped with %0d lines held, reset follows", cycle, held[0]);
      if (low_cycles < 40) fail("ingress 0 never stopped while push 0 was held");
      reset_now(2);
      release_reset();
      wait_ready();
      fabric_hold[0] = 0;

      // Nothing has been read from staging since the reset
      phase("staging error counters after that reset");
      for (int s = 0; s < 2; s++) begin
        expect_status(STATUS_CORRECTED_STAGING + s, 0);
        expect_status(STATUS_UNCORRECTABLE_STAGING + s, 0);
      end

      phase("traffic after the last reset");
      traffic(100);
      wait_idle();
    endtask

    // ------------------------------------------------------------------
    // Every window, every accumulator row and both context copies

    task test_windows();
      int unsigned start;
      int accepted_before [2];
      int rejected_before [2];
      start_run();

      phase("open all 256 windows with no credits");
      for (int w = 0; w < WINDOWS; w++) send_config(context_packet(w, page_of(w), 0, w, MODE_OPEN));
      wait_responses(4000);

      phase("one credit on return port 0 and two on port 1 for every window");
      start = cycle + 2;
      for (int w = 0; w < WINDOWS; w++) begin
        return_at(0, w, 1, start + w);
        return_at(1, (w + 128) % WINDOWS, 2, start + w);
      end
      tick(WINDOWS + 8);

      phase("two pastes from each port to every window");
      accepted_before = accepted_port;
      rejected_before = rejected_port;
      for (int round = 0; round < 2; round++) begin
        for (int w = 0; w < WINDOWS; w++) begin
          paste(0, w);
          paste(1, (w + 64) % WINDOWS);
        end
      end
      wait_idle(3000);
      check_equal("pastes accepted over all windows", accepted_port[0] + accepted_port[1] - accepted_before[0] - accepted_before[1], 3 * WINDOWS);
      check_equal("pastes rejected over all windows", rejected_port[0] + rejected_port[1] - rejected_before[0] - rejected_before[1], WINDOWS);

      phase("read back a few windows");
      for (int w = 0; w < WINDOWS; w += 51) expect_credit(w, 0, 3, 0);
    endtask

    // ------------------------------------------------------------------
    // Random traffic from a seed

    task test_random();
      int windows [6];
      int per_port;
      int unsigned start;
      windows = '{100, 104, 108, 101, 105, 102};
      per_port = 500;
      start_run();

      phase("configure six windows in three banks");
      consumer_delay_min = random.between(2, 8);
      consumer_delay_max = consumer_delay_min + random.between(4, 30);
      fabric_delay_min = random.between(1, 3);
      fabric_delay_max = fabric_delay_min + random.between(1, 8);
      // Draw each value in a statement of its own. The simulators evaluate a
      // call's arguments in opposite orders, so two draws in one call swap.
      foreach (windows[i]) begin
        int size;
        int target;
        int count;
        size = random.below(2);
        target = random.below(256);
        count = random.between(1, 8);
        configure(windows[i], page_of(windows[i]), size, target, MODE_OPEN, count);
        consumer_on[windows[i]] = 1;
      end
      wait_responses();

      phase("random pastes, returns, errors, reads and fabric stalls");
      start = cycle + 2;
      for (int i = 0; i < per_port; i++) begin
        for (int p = 0; p < 2; p++) begin
          int window;
          int gap;
          int beat_gap;
          line_words_t words;
          window = windows[random.chance(50) ? random.below(3) : random.below(6)];
          gap = random.chance(70) ? 0 : random.between(1, 4);
          beat_gap = random.chance(85) ? 0 : random.between(1, 6);
          words = encode_line(random_data());
          if (random.chance(4)) begin
            int word;
            int bit_index;
            word = random.below(8);
            bit_index = random.below(72);
            words = flip(words, word, bit_index);
          end
          if (random.chance(1)) words = flip(flip(words, 3, 10), 3, 11);
          if (random.chance(1) && i < per_port - 1) begin
            send_beat(p, 1, make_header(OPCODE_PASTE, window, take_tag(p)), words[3:0], gap, (i == 0) ? start + p : 0);
            continue;
          end
          send_words(p, make_header(OPCODE_PASTE, window, take_tag(p)), words, gap, beat_gap, (i == 0) ? start + p : 0);
          if (p == 0 && random.chance(3)) send_config(read_packet(OP_READ_CREDIT, windows[random.below(6)]));
        end
      end
      for (int k = 0; k < 16; k++) begin
        int port;
        int window;
        int count;
        int unsigned at;
        port = random.below(2);
        window = windows[random.below(6)];
        count = random.between(1, 3);
        at = start + 60 * k + random.below(40);
        return_at(port, window, count, at);
      end

      while (beats[0].size() > 0 || beats[1].size() > 0) begin
        tick(random.between(40, 160));
        if (random.chance(50)) begin
          int port;
          port = random.below(2);
          fabric_hold[port] = 1;
          tick(random.chance(25) ? random.between(100, 300) : random.between(10, 60));
          fabric_hold[port] = 0;
        end
      end
      wait_idle(3000);

    endtask

    // ------------------------------------------------------------------
    // Push waits: each staged line leaves in the time its push port needs
    // for the lines held ahead of it

    // Turns between the stagings let the other staging send k + 1 lines
    // while the k lines ahead in a line's own staging go. A line may see the
    // larger of that and the lines held ahead of it go first, and 3 more for
    // a line paired before it was eligible, the turn and a margin. A pairing
    // that serves both push ports comes before the turn, so each frame in
    // which the other staging served the line's port while the line's own
    // staging served the other port allows one line more.
    localparam int LINE_EXTRA = 3;

    // With those lines out, a line starts within 18 cycles with credit, and
    // 2 more for each line of the other staging's turns. The decision,
    // pairing, turn, reads, recheck and push flops take 12, a later
    // eligibility 2, and 4 are margin.
    localparam int LINE_ALLOWANCE = 18;

    // A returned credit counts 14 cycles after its pin. After a stall the
    // pairing waits for the credit, then the line is read into the push
    // flops, about 10 cycles in all, and 4 are margin.
    localparam int CREDIT_ALLOWANCE = 14;

    // A port with credit and a late line may miss one pairing slot of 2
    // cycles at a time, with 4 of margin
    localparam int IDLE_STRETCH = 6;

    // A streaming port misses no slot while lines wait, so a case allows
    // only a few such stretches
    localparam int IDLE_TOTAL = 16;

    typedef struct {
      int push;
      int staging;
      int window;
      logic [47:0] address;
      bit paste;
      int unsigned answer;
      int ahead;
      int own;
      int sent_before;
      int crossed;
      bit out_ahead;
      int clock;
      bit started;
      int unsigned start;
      bit reported;
    } wait_t;

    bit wait_watch = 0;
    wait_t waits [int];
    int wait_accepted;
    int push_count [2];
    int unsigned recent_credits [2][$];
    int idle_stretch [2];
    int idle_total [2];
    int idle_longest [2];
    int unsigned idle_from [2];
    int slow_fabric = 0;
    int wait_lines;
    int wait_longest;
    int wait_late;
    int wait_over;
    string wait_worst;

    virtual function void watch(int unsigned c);
      // Return push 0's credits late
      if (slow_fabric > 0 && pins.push_valid[0] === 1'b1 && pins.push_first[0] === 1'b1) fabric_extra[0].push_back(c + slow_fabric);

      if (wait_watch) watch_waits(c);
      if (answer_watch) watch_answers(c);
    endfunction

    function int line_index(logic [47:0] address, int window);
      logic [47:0] base;
      base = {page_of(window), 6'b0};
      return int'(address - base);
    endfunction

    function string wait_text(wait_t w);
      return $sformatf("line of window %0d, FIFO index %0d (staging %0d, answered in cycle %0d, %0d lines held ahead of it for push %0d, %0d in its staging)",
                       w.window, line_index(w.address, w.window), w.staging, w.answer, w.ahead, w.push, w.own);
    endfunction

    // Lines of the port that may go before the line, and the cycles with
    // credit that it may wait once those held ahead of it are out
    function int lines_before(wait_t w);
      return max_int(w.ahead, 2 * w.own + 1) + w.crossed;
    endfunction

    function int cycles_after(wait_t w);
      return LINE_ALLOWANCE + 2 * (lines_before(w) - w.ahead);
    endfunction

    task begin_waits();
      waits.delete();
      wait_accepted = -1;
      for (int p = 0; p < 2; p++) begin
        push_count[p] = 0;
        idle_stretch[p] = 0;
        idle_total[p] = 0;
        idle_longest[p] = 0;
      end
      wait_lines = 0;
      wait_longest = 0;
      wait_late = 0;
      wait_over = 0;
      wait_worst = "";
      wait_watch = 1;
    endtask

    task end_waits(string what);
      wait_watch = 0;
      $display("[%0d] %s: %0d lines, longest wait %0d cycles, %0d lines late; cycles idle with credit while a line waited: push 0 %0d (longest %0d), push 1 %0d (longest %0d)",
               cycle, what, wait_lines, wait_longest, wait_late, idle_total[0], idle_longest[0], idle_total[1], idle_longest[1]);
      if (wait_over > 0) $display("[%0d] %s: most lines ahead of their turn: %0d before the %s", cycle, what, wait_over, wait_worst);
      else $display("[%0d] %s: no line saw more lines go first than were held ahead of it", cycle, what);
      if (waits.size() != 0) fail($sformatf("%s: %0d accepted lines never pushed", what, waits.size()));
    endtask

    function void watch_waits(int unsigned c);
      int gone [$];
      int oldest [2];
      int usable [2];
      int started_from [2];

      // Count the first beats and mark the lines they start
      started_from = '{-1, -1};
      for (int p = 0; p < 2; p++) begin
        if (pins.push_valid[p] === 1'b1 && pins.push_first[p] === 1'b1) begin
          logic [47:0] address;
          address = pins.push_cmd[p][59:12];
          push_count[p]++;
          foreach (waits[id]) begin
            if (!waits[id].started && waits[id].address == address) begin
              waits[id].started = 1;
              waits[id].start = c;
              started_from[p] = waits[id].staging;
              break;
            end
          end
        end
        if (drive_push_credit[p] === 1'b1) recent_credits[p].push_back(c);
        while (recent_credits[p].size() > 0 && recent_credits[p][0] + CREDIT_ALLOWANCE <= c) void'(recent_credits[p].pop_front());
        usable[p] = 8 - int'(push_started[p]) + int'(push_credits[p]) - recent_credits[p].size();
      end

      // Take in the lines answered in this cycle, with those held ahead
      if (accepted != wait_accepted) begin
        int fresh [$];
        wait_accepted = accepted;
        foreach (expected[a]) begin
          for (int i = 0; i < expected[a].size(); i++) begin
            int id;
            id = expected[a][i];
            if (!waits.exists(id)) begin
              wait_t w;
              w.push = int'(a[0]);
              w.staging = (lines[id].kind == KIND_PASTE) ? lines[id].port : -1;
              w.window = lines[id].window;
              w.address = a;
              w.paste = lines[id].kind == KIND_PASTE;
              w.answer = c;
              w.ahead = 0;
              w.own = 0;
              w.sent_before = push_count[w.push];
              w.crossed = 0;
              w.out_ahead = 0;
              w.clock = 0;
              w.started = 0;
              w.start = 0;
              w.reported = 0;
              waits[id] = w;
              fresh.push_back(id);
            end
          end
        end
        foreach (fresh[k]) begin
          foreach (waits[id]) begin
            if (id == fresh[k] || waits[id].push != waits[fresh[k]].push || waits[id].started) continue;
            waits[fresh[k]].ahead++;
            if (waits[id].staging == waits[fresh[k]].staging) waits[fresh[k]].own++;
          end
        end
      end

      // Judge each waiting line by the lines its port has sent since its
      // answer, then by the cycles with credit once those are out
      oldest = '{-1, -1};
      foreach (waits[id]) begin
        wait_t w;
        int sent;
        w = waits[id];
        if (!lines.exists(id)) begin
          gone.push_back(id);
          continue;
        end
        if (w.started && w.start != c) continue;
        if (!w.started && started_from[w.push] >= 0 && started_from[w.push] != w.staging && started_from[1 - w.push] == w.staging) w.crossed++;
        sent = push_count[w.push] - w.sent_before - (w.started ? 1 : 0);
        if (sent >= w.ahead) w.out_ahead = 1;
        if (w.out_ahead && !w.started && usable[w.push] > 0) w.clock++;
        if (w.paste && w.started) begin
          wait_lines++;
          if (int'(c - w.answer) > wait_longest) wait_longest = int'(c - w.answer);
        end
        if (w.paste && !w.reported && sent > lines_before(w) + LINE_EXTRA) begin
          w.reported = 1;
          wait_late++;
          fail($sformatf("push %0d: %s %s in cycle %0d after %0d lines of the port, at most %0d may go first",
                         w.push, wait_text(w), w.started ? "left" : "still held", c, sent, lines_before(w) + LINE_EXTRA));
        end else if (w.paste && !w.reported && w.clock > cycles_after(w)) begin
          w.reported = 1;
          wait_late++;
          fail($sformatf("push %0d: %s still held in cycle %0d, %0d cycles with fabric credit after the lines ahead of it were out, at most %0d",
                         w.push, wait_text(w), c, w.clock, cycles_after(w)));
        end
        if (w.paste && w.started && sent - lines_before(w) > wait_over) begin
          wait_over = sent - lines_before(w);
          wait_worst = $sformatf("%s, which left in cycle %0d after %0d lines of the port", wait_text(w), c, sent);
        end
        if (w.paste && !w.started && c > w.answer + LINE_ALLOWANCE && (oldest[w.push] < 0 || w.answer < waits[oldest[w.push]].answer)) oldest[w.push] = id;
        waits[id] = w;
      end
      foreach (gone[k]) waits.delete(gone[k]);

      // Count idle cycles with credit while a line waits past its allowance
      for (int p = 0; p < 2; p++) begin
        if (pins.push_valid[p] !== 1'b1 && usable[p] > 0 && oldest[p] >= 0) begin
          if (idle_stretch[p] == 0) idle_from[p] = c;
          idle_stretch[p]++;
          idle_total[p]++;
          if (idle_stretch[p] > idle_longest[p]) idle_longest[p] = idle_stretch[p];
          if (idle_stretch[p] == IDLE_STRETCH + 1)
            fail($sformatf("push %0d idle with fabric credit from cycle %0d to %0d while the %s waits", p, idle_from[p], c, wait_text(waits[oldest[p]])));
          if (idle_total[p] == IDLE_TOTAL + 1)
            fail($sformatf("push %0d idle with fabric credit for %0d cycles in all while lines wait, the last in cycle %0d for the %s", p, idle_total[p], c, wait_text(waits[oldest[p]])));
        end else begin
          idle_stretch[p] = 0;
        end
      end
    endfunction

    task test_line_wait();
      int unsigned start;
      int per_port;
      start_run();

      phase("irregular pastes of both ports to one window, fabric credits back after 1 to 6 cycles");
      configure(110, page_of(110), 10, 110, MODE_OPEN, 65536);
      wait_responses();
      fabric_delay_min = 1;
      fabric_delay_max = 6;
      begin_waits();
      start = cycle + 2;
      for (int i = 0; i < 300; i++) begin
        int gap;
        gap = random.below(2);
        paste(i % 2, 110, gap, 0, (i < 2) ? start + i : 0);
      end
      wait_idle(3000);
      end_waits("irregular traffic");
      fabric_delay_min = 2;

      phase("both ports at full rate to two windows, push 0's fabric credits back after 20 cycles");
      configure(120, page_of(120), 10, 120, MODE_OPEN, 65536);
      configure(121, page_of(121), 10, 121, MODE_OPEN, 65536);
      wait_responses();
      while (fabric_due[0].size() > 0) tick();
      fabric_hold[0] = 1;
      slow_fabric = 20;
      begin_waits();
      per_port = 700;
      start = cycle + 2;
      for (int i = 0; i < per_port; i++) begin
        paste(0, 120, 0, 0, (i == 0) ? start : 0);
        paste(1, 121, 0, 0, (i == 0) ? start + 1 : 0);
      end
      wait_idle(6000);
      while (fabric_extra[0].size() > 0) tick();
      end_waits("backlog on push 0");

      // Drop the fabric's own credits of push 0, which the run returned
      slow_fabric = 0;
      fabric_due[0].delete();
      fabric_hold[0] = 0;
    endtask

    // ------------------------------------------------------------------
    // Answers in cycle 5 while a full staging frees its slots one by one

    typedef struct {
      int tag;
      int window;
      int opcode;
      int unsigned first;
      bit late;
    } header_t;

    bit answer_watch = 0;
    header_t asked [2][$];
    bit asked_before [2];
    int unsigned port_answer [2];
    int answer_window [2][int];
    bit line_open [2];
    int breaks [2];
    int answers_timed;
    int answers_contended;
    int unsigned break_cycles [$];

    task begin_answers();
      for (int p = 0; p < 2; p++) begin
        asked[p].delete();
        asked_before[p] = 0;
        port_answer[p] = 0;
        answer_window[p].delete();
        line_open[p] = 0;
        breaks[p] = 0;
      end
      answers_timed = 0;
      answers_contended = 0;
      break_cycles.delete();
      answer_watch = 1;
    endtask

    // Latest allowed answer: cycle 5, or one cycle after the port's
    // previous answer when that came after cycle 4, and a cycle more when
    // another window of the bank was chosen ahead of it
    function int unsigned answer_bound(int p, header_t h, output bit contended);
      bit own;
      bit bank;
      int unsigned bound;
      own = asked_before[p] && port_answer[p] > h.first + 4;
      bank = answer_window[1 - p].exists(h.first + 5) && answer_window[1 - p][h.first + 5] != h.window
             && bank_of(answer_window[1 - p][h.first + 5]) == bank_of(h.window);
      contended = own || bank;
      bound = h.first + 5;
      if (own && port_answer[p] + 1 > bound) bound = port_answer[p] + 1;
      if (bank) bound++;
      return bound;
    endfunction

    function void watch_answers(int unsigned c);
      bit answered [2];
      for (int p = 0; p < 2; p++) begin
        answered[p] = pins.rsp_valid[p] === 1'b1 && asked[p].size() > 0;
        if (answered[p]) answer_window[p][c] = asked[p][0].window;
      end

      // Judge the head header of each port, answered or still waiting
      for (int p = 0; p < 2; p++) begin
        header_t h;
        bit contended;
        int unsigned bound;
        if (asked[p].size() == 0) continue;
        h = asked[p][0];
        if (!answered[p] && c < h.first + 5) continue;
        bound = answer_bound(p, h, contended);
        if (h.opcode == OPCODE_PASTE) begin
          if (answered[p]) begin
            answers_timed++;
            if (contended) answers_contended++;
            if (!contended && c != bound)
              fail($sformatf("port %0d paste tag %h (window %0d) with first beat in cycle %0d answered in cycle %0d, not in cycle %0d: nothing contends with it (previous answer of the port in cycle %0d)",
                             p, h.tag[15:0], h.window, h.first, c, bound, port_answer[p]));
            else if (contended && c > bound && !h.late)
              fail($sformatf("port %0d contended paste tag %h (window %0d) with first beat in cycle %0d answered in cycle %0d, after cycle %0d",
                             p, h.tag[15:0], h.window, h.first, c, bound));
          end else if (c >= bound && !h.late) begin
            string why;
            if (contended) why = ", the latest its contention allows";
            else why = ": nothing contends with it";
            asked[p][0].late = 1;
            fail($sformatf("port %0d paste tag %h (window %0d) with first beat in cycle %0d not answered in cycle %0d%s (previous answer of the port in cycle %0d)",
                           p, h.tag[15:0], h.window, h.first, c, why, port_answer[p]));
          end
        end
        if (answered[p]) begin
          port_answer[p] = c;
          asked_before[p] = 1;
          void'(asked[p].pop_front());
        end
      end

      // Take the headers and framing breaks of this cycle
      for (int p = 0; p < 2; p++) begin
        if (drive_ing_valid[p] !== 1'b1 || pins.ing_ready[p] !== 1'b1) continue;
        if (drive_ing_first[p] === 1'b1) begin
          header_t h;
          if (line_open[p]) begin
            breaks[p]++;
            if (p == 1) break_cycles.push_back(c);
          end
          h.tag = int'(drive_ing_hdr[p][27:12]);
          h.window = int'(drive_ing_hdr[p][11:4]);
          h.opcode = int'(drive_ing_hdr[p][3:0]);
          h.first = c;
          h.late = 0;
          asked[p].push_back(h);
          line_open[p] = 1;
        end else begin
          if (!line_open[p]) breaks[p]++;
          line_open[p] = 0;
        end
      end
    endfunction

    task test_full_break();
      int low_cycles;
      int waited;
      int withdrawn;
      int accepted_before [2];
      int pushed_before [2];
      int open_before;
      string cycles_text;
      line_words_t words;
      start_run();

      phase("one window, push 1 without fabric credits, pastes on ingress 1 until it stops");
      configure(130, page_of(130), 10, 130, MODE_OPEN, 65536);
      wait_responses();
      accepted_before = accepted_port;
      pushed_before = pushed_port;
      begin_answers();
      fabric_hold[1] = 1;
      for (int i = 0; i < 400; i++) paste(1, 130);
      low_cycles = 0;
      waited = 0;
      while (low_cycles < 40 && waited < 2000) begin
        tick();
        waited++;
        if (pins.ing_ready[1] === 1'b0 && beats[1].size() > 0) low_cycles++;
        else low_cycles = 0;
      end
      $display("[%0d] ingress 1 stopped with %0d lines held (%0d for push 1)", cycle, held[1], waiting(1, 1));
      if (low_cycles < 40) fail("ingress 1 never stopped while push 1 was blocked");
      if (held[1] < 128 || held[1] > 129) fail($sformatf("ingress 1 stopped with %0d lines held, the staging has 128 slots", held[1]));

      // Take back the beats that ingress 1 still offers, in a cycle in which
      // none of them transfers
      phase("push 1's credits back, six first beats without second beats, then more pastes");
      while (pins.ing_ready[1] === 1'b1) tick();
      withdrawn = 0;
      foreach (beats[1][i]) withdrawn += int'(beats[1][i].first);
      beats[1].delete();
      first_beats_sent -= withdrawn;
      open_before = int'(line_open[1]);
      $display("[%0d] %0d pastes taken back, a line %s open", cycle, withdrawn, open_before ? "is" : "is not");
      for (int k = 0; k < 6; k++) begin
        words = encode_line(random_data());
        send_beat(1, 1, make_header(OPCODE_PASTE, 130, take_tag(1)), words[3:0]);
      end
      for (int i = 0; i < 64; i++) paste(1, 130);
      fabric_hold[1] = 0;
      wait_idle(4000);
      answer_watch = 0;
      cycles_text = "";
      foreach (break_cycles[i]) cycles_text = {cycles_text, $sformatf(" %0d", break_cycles[i])};
      $display("[%0d] %0d pastes timed, %0d contended; breaks on ingress 1 in cycles%s", cycle, answers_timed, answers_contended, cycles_text);

      phase("every line out once, and the breaks counted");
      check_equal("breaks on ingress 1", breaks[1], 6 + open_before);
      check_equal("lines pushed against lines accepted", pushed_port[0] + pushed_port[1] - pushed_before[0] - pushed_before[1],
                  accepted_port[0] + accepted_port[1] - accepted_before[0] - accepted_before[1]);
      expect_status(STATUS_FRAMING + 1, breaks[1]);

      // With every slot in use and a line open, the staging lets a beat in
      // for the second beat; a first beat that comes instead has no slot
      // until one frees. Free it earlier and later than its answer.
      phase("a first beat in place of a second beat with every slot in use, a slot freed 0 to 15 cycles later");
      begin_answers();
      accepted_before = accepted_port;
      pushed_before = pushed_port;
      fabric_hold[1] = 1;
      for (int i = 0; i < 400; i++) paste(1, 130);
      low_cycles = 0;
      waited = 0;
      while (low_cycles < 40 && waited < 2000) begin
        tick();
        waited++;
        if (pins.ing_ready[1] === 1'b0 && beats[1].size() > 0) low_cycles++;
        else low_cycles = 0;
      end
      if (low_cycles < 40) fail("ingress 1 never stopped while push 1 was blocked");
      while (pins.ing_ready[1] === 1'b1) tick();
      withdrawn = 0;
      foreach (beats[1][i]) withdrawn += int'(beats[1][i].first);
      beats[1].delete();
      first_beats_sent -= withdrawn;
      for (int delay = 0; delay < 16; delay++) begin
        int unsigned queued_at;
        logic [47:0] header;

        // Free one slot, open a line in it and break it at once, then free
        // the next slot some cycles later and complete the new line
        fabric_extra[1].push_back(cycle + 1);
        words = encode_line(random_data());
        send_beat(1, 1, make_header(OPCODE_PASTE, 130, take_tag(1)), words[3:0]);
        words = encode_line(random_data());
        header = make_header(OPCODE_PASTE, 130, take_tag(1));
        send_beat(1, 1, header, words[3:0]);
        queued_at = cycle;
        fabric_extra[1].push_back(queued_at + 12 + delay);
        waited = 0;
        while (beats[1].size() > 0 && waited < 200) begin
          tick();
          waited++;
        end
        if (beats[1].size() > 0) fail($sformatf("ingress 1 took no beat after a slot freed (delay %0d)", delay));
        send_beat(1, 0, header, words[7:4]);
        waited = 0;
        while (beats[1].size() > 0 && waited < 200) begin
          tick();
          waited++;
        end
        if (beats[1].size() > 0) fail($sformatf("ingress 1 took no second beat of the new line (delay %0d)", delay));
        tick(20);
      end
      fabric_hold[1] = 0;
      wait_idle(4000);
      answer_watch = 0;
      $display("[%0d] %0d pastes timed, %0d contended", cycle, answers_timed, answers_contended);
      check_equal("breaks on ingress 1 with a slot freed late", breaks[1], 16);
      check_equal("lines pushed against lines accepted with a slot freed late",
                  pushed_port[0] + pushed_port[1] - pushed_before[0] - pushed_before[1],
                  accepted_port[0] + accepted_port[1] - accepted_before[0] - accepted_before[1]);
    endtask

    // ------------------------------------------------------------------
    // A broken CONFIG and the packet behind it

    int config_rejects;

    function config_t broken_packet(int operation, int window);
      config_t packet;
      case (operation)
        OP_READ_STATUS: packet = read_packet(OP_READ_STATUS, 0, 3);
        OP_READ_CONTEXT, OP_READ_CREDIT: packet = read_packet(operation, window);
        OP_WRITE_CONTEXT: packet = context_packet(window, page_of(window, 7), 0, 9, MODE_DISABLED);
        OP_WRITE_CREDIT: packet = credit_packet(window, 0, 7);
        default: begin
          packet = '{default: 0};
          packet.operation = operation;
          packet.window = window;
          packet.mask0 = 8'h03;
          packet.mask1 = 8'h03;
        end
      endcase
      return packet;
    endfunction

    function string operation_name(int operation);
      string name;
      if (operation == OP_READ_STATUS) name = "read status";
      else name = "write credit";
      return name;
    endfunction

    task open_break_window(int window);
      configure(window, page_of(window), 10, window, MODE_OPEN, 65536);
      wait_idle();
    endtask

    // Offer a CONFIG first beat in cycle start, the first beat of the packet
    // behind it gap cycles later, its second beat, then two pastes
    task break_sequence(int port, int operation, int behind, int gap, int window, output bit stuck);
      config_t broken;
      config_t next;
      line_words_t words;
      int unsigned start;
      int waited;
      int low;
      int accepted_before [2];
      int rejected_before [2];
      int unsigned first_seen [$];
      wait_idle();
      accepted_before = accepted_port;
      rejected_before = rejected_port;
      broken = broken_packet(operation, window);
      if (behind == OP_READ_STATUS) begin
        next = read_packet(OP_READ_STATUS, 0, STATUS_UNCORRECTABLE_ENTRY);
        if (port == 0) reply_explicit[next.reply_address] = 64'd0;
      end else begin
        next = credit_packet(window, 1000 + gap, 300 + 16 * operation + gap);
      end
      start = cycle + 4;
      words = encode_line(config_words(broken));
      send_beat(port, 1, make_header(OPCODE_CONFIG, window, take_tag(port)), words[3:0], 0, start);
      words = encode_line(config_words(next));
      send_beat(port, 1, make_header(OPCODE_CONFIG, window, take_tag(port)), words[3:0], 0, start + 1 + gap);
      send_beat(port, 0, '0, words[7:4]);
      paste(port, window);
      paste(port, window);
      breaks[port]++;
      if (port == 0) config_rejects++;

      // Wait for every beat to go in and every header to be answered
      waited = 0;
      low = 0;
      while ((beats[port].size() > 0 || pending[port].size() > 0) && waited < 200) begin
        if (drive_ing_valid[port] === 1'b1 && pins.ing_ready[port] === 1'b1 && drive_ing_first[port] === 1'b1) first_seen.push_back(cycle - start);
        tick();
        waited++;
        if (pins.ing_ready[port] === 1'b0) low++;
        else low = 0;
      end
      stuck = waited >= 200;
      $display("[%0d] first beats in at cycle %0d +%s", cycle, start, cycles_of(first_seen));
      if (stuck) begin
        fail($sformatf("port %0d: broken CONFIG (operation %0d) and a %s packet %0d idle cycles later: ing%0d_ready low for the last %0d cycles, %0d beats not taken, %0d headers unanswered",
                       port, operation, operation_name(behind), gap, port, low, beats[port].size(), pending[port].size()));
        return;
      end
      wait_idle();
      if (port == 0 && behind == OP_WRITE_CREDIT) expect_credit(window, next.count - 2, next.tail + 2, 10);
      if (port == 0) expect_pastes("pastes behind the packets", accepted_before, rejected_before, 2, 0, 0, 0);
      else expect_pastes("pastes behind the packets", accepted_before, rejected_before, 0, 0, 2, 0);
    endtask

    function string cycles_of(int unsigned offsets [$]);
      string text;
      text = "";
      foreach (offsets[i]) text = {text, $sformatf(" %0d", offsets[i])};
      return text;
    endfunction

    task test_config_break();
      int operations [7];
      int gaps [3];
      int sequences;
      int failed;
      bit stuck;
      operations = '{OP_READ_STATUS, OP_WRITE_CONTEXT, OP_READ_CONTEXT, OP_WRITE_CREDIT, OP_READ_CREDIT, OP_WRITE_MASK, 7};
      gaps = '{0, 1, 3};
      start_run();
      open_break_window(140);
      breaks = '{0, 0};
      config_rejects = 0;
      sequences = 0;
      failed = 0;

      foreach (operations[o]) begin
        for (int b = 0; b < 2; b++) begin
          foreach (gaps[g]) begin
            int behind;
            behind = (b == 0) ? OP_READ_STATUS : OP_WRITE_CREDIT;
            phase($sformatf("port 0: broken CONFIG operation %0d, %s packet behind it after %0d idle cycles", operations[o], operation_name(b == 0 ? OP_READ_STATUS : OP_WRITE_CREDIT), gaps[g]));
            break_sequence(0, operations[o], behind, gaps[g], 140, stuck);
            sequences++;
            if (stuck) begin
              failed++;

              // Reset to free the port for the next sequence
              reset_now(2);
              release_reset();
              wait_ready();
              open_break_window(140);
              breaks = '{0, 0};
              config_rejects = 0;
            end
          end
        end
      end

      foreach (gaps[g]) begin
        phase($sformatf("port 1: broken CONFIG, another CONFIG behind it after %0d idle cycles", gaps[g]));
        break_sequence(1, OP_READ_STATUS, OP_READ_STATUS, gaps[g], 140, stuck);
        sequences++;
        if (stuck) failed++;
      end
      $display("[%0d] %0d of %0d sequences left their port stuck", cycle, failed, sequences);

      phase("framing errors and rejected packets since the last reset");
      expect_status(STATUS_FRAMING, breaks[0]);
      expect_status(STATUS_FRAMING + 1, breaks[1]);
      expect_status(STATUS_CONFIG_REJECT, config_rejects);
    endtask

    // ------------------------------------------------------------------
    // Parked first beats answered before a slot frees

    // Hold both push ports and fill the staging of one ingress port until
    // the port stops, then take back the beats it still offers
    task fill_staging(int port, int window);
      line_words_t words;
      int low_cycles;
      int waited;
      int withdrawn;
      fabric_hold = '{1, 1};
      for (int i = 0; i < 400; i++) paste(port, window);
      low_cycles = 0;
      waited = 0;
      while (low_cycles < 40 && waited < 2000) begin
        tick();
        waited++;
        if (pins.ing_ready[port] === 1'b0 && beats[port].size() > 0) low_cycles++;
        else low_cycles = 0;
      end
      if (low_cycles < 40) fail($sformatf("ingress %0d never stopped with both push ports held", port));
      while (pins.ing_ready[port] === 1'b1) tick();
      withdrawn = 0;
      foreach (beats[port][i]) withdrawn += int'(beats[port][i].first);
      beats[port].delete();
      first_beats_sent -= withdrawn;

      // Complete a line left open, so that a first beat breaks only the
      // line opened for it
      if (open_line[port] >= 0) begin
        words = encode_line(random_data());
        send_beat(port, 0, '0, words[7:4]);
      end
      waited = 0;
      while ((beats[port].size() > 0 || pending[port].size() > 0) && waited < 200) begin
        tick();
        waited++;
      end
      tick(20);
    endtask

    // Slots that the port's lines hold: lines accepted and not yet pushed,
    // and headers not yet answered
    function int slots_in_use(int port);
      return held[port] + pending[port].size();
    endfunction

    function int fabric_left(int push);
      return 8 - int'(push_started[push]) + int'(push_credits[push]) + fabric_extra[push].size();
    endfunction

    // With the staging full and no fabric credit, free one slot with a
    // credit on push 0, open a line in it and break that line with a first
    // beat, which then has no slot. A second credit frees the next slot,
    // either gap cycles after that first beat or lead cycles after the
    // first credit. No slot can free before its credit, so a parked beat
    // answered before the second credit was decided before it had a slot.
    task park_sequence(int port, int window, int gap, int lead, output bit answer_first);
      line_words_t words;
      logic [47:0] header;
      int tag;
      int waited;
      int unsigned started;
      int unsigned first_at;
      int unsigned credit_at;
      int unsigned answer_at;
      bit answered;

      // Open a line in the one free slot and break it
      started = push_started[0];
      fabric_extra[0].push_back(cycle + 1);
      if (lead > 0) begin
        credit_at = cycle + 1 + lead;
        fabric_extra[0].push_back(credit_at);
      end
      words = encode_line(random_data());
      send_beat(port, 1, make_header(OPCODE_PASTE, window, take_tag(port)), words[3:0]);
      words = encode_line(random_data());
      tag = take_tag(port);
      header = make_header(OPCODE_PASTE, window, tag);
      send_beat(port, 1, header, words[3:0]);
      waited = 0;
      while (beats[port].size() > 0 && waited < 200) begin
        tick();
        waited++;
      end
      if (beats[port].size() > 0) fail($sformatf("port %0d: first beats not taken after a slot freed (gap %0d, lead %0d)", port, gap, lead));
      first_at = last_beat[port];

      // Free the next slot and send the second beat
      if (lead == 0) begin
        credit_at = first_at + gap;
        fabric_extra[0].push_back(credit_at);
      end
      send_beat(port, 0, header, words[7:4]);

      answered = 0;
      answer_at = 0;
      waited = 0;
      while ((!answered || beats[port].size() > 0) && waited < 200) begin
        if (!answered && pins.rsp_valid[port] === 1'b1 && pins.rsp_tag[port] === tag[15:0]) begin
          answered = 1;
          answer_at = cycle;
        end
        tick();
        waited++;
      end
      if (!answered) fail($sformatf("port %0d tag %h never answered (gap %0d, lead %0d)", port, tag[15:0], gap, lead));
      if (beats[port].size() > 0) fail($sformatf("port %0d: second beat of tag %h not taken after a slot freed (gap %0d, lead %0d)", port, tag[15:0], gap, lead));
      answer_first = answered && first_at < credit_at && answer_at < credit_at;
      $display("[%0d] port %0d: breaking first beat in cycle %0d, answered in cycle %0d, second slot credit in cycle %0d, second beat in cycle %0d%s",
               cycle, port, first_at, answer_at, credit_at, last_beat[port], answer_first ? ", answered before its slot could free" : "");

      // The two credits stand for the fabric's own credits of the lines
      // they let out, which it must not return again
      waited = 0;
      while (push_started[0] - started < 2 && waited < 200) begin
        tick();
        waited++;
      end
      if (push_started[0] - started != 2) fail($sformatf("push 0 sent %0d lines for 2 fabric credits (gap %0d, lead %0d)", push_started[0] - started, gap, lead));
      repeat (2) if (fabric_due[0].size() > 0) void'(fabric_due[0].pop_back());
      tick(20);
    endtask

    task test_park_late();
      int gaps [$];
      int accepted_before [2];
      int pushed_before [2];
      int answer_first [2];
      int sequences [2];
      bit first;
      gaps = '{2, 3, 4, 5, 6, 7, 9, 14, 25, 60};
      start_run();
      configure(150, page_of(150), 10, 150, MODE_OPEN, 65536);
      configure(151, page_of(151), 10, 151, MODE_OPEN, 65536);
      wait_idle();
      accepted_before = accepted_port;
      pushed_before = pushed_port;
      begin_answers();

      for (int port = 0; port < 2; port++) begin
        phase($sformatf("ingress %0d: both push ports held until its staging is full", port));
        fill_staging(port, 150 + port);
        $display("[%0d] ingress %0d stopped with %0d slots in use, fabric credits left %0d and %0d", cycle, port, slots_in_use(port), fabric_left(0), fabric_left(1));
        if (slots_in_use(port) != 128) fail($sformatf("ingress %0d stopped with %0d slots in use, the staging has 128", port, slots_in_use(port)));
        if (fabric_left(0) != 0 || fabric_left(1) != 0) fail($sformatf("fabric credits left while both push ports are held: %0d and %0d", fabric_left(0), fabric_left(1)));
        answer_first[port] = 0;
        sequences[port] = 0;

        phase($sformatf("ingress %0d: a first beat in place of a second beat, the next slot freed 2 to 60 cycles after it", port));
        foreach (gaps[g]) begin
          park_sequence(port, 150 + port, gaps[g], 0, first);
          answer_first[port] += int'(first);
          sequences[port]++;
        end

        phase($sformatf("ingress %0d: the same, the next slot freed 1 to 11 cycles after the first", port));
        for (int lead = 1; lead < 12; lead++) begin
          park_sequence(port, 150 + port, 0, lead, first);
          answer_first[port] += int'(first);
          sequences[port]++;
        end
        $display("FIGURE parked_answered_first_port%0d %0d", port, answer_first[port]);
        if (answer_first[port] == 0) fail($sformatf("ingress %0d: no parked first beat was answered before its slot could free", port));
        fabric_hold = '{0, 0};
        wait_idle(4000);
      end
      answer_watch = 0;
      $display("[%0d] %0d pastes timed, %0d contended", cycle, answers_timed, answers_contended);

      phase("every line out once, and the breaks counted");
      check_equal("breaks on ingress 0", breaks[0], sequences[0]);
      check_equal("breaks on ingress 1", breaks[1], sequences[1]);
      check_equal("lines pushed against lines accepted", pushed_port[0] + pushed_port[1] - pushed_before[0] - pushed_before[1],
                  accepted_port[0] + accepted_port[1] - accepted_before[0] - accepted_before[1]);
      expect_status(STATUS_FRAMING, breaks[0]);
      expect_status(STATUS_FRAMING + 1, breaks[1]);
    endtask

    // ------------------------------------------------------------------
    // Two parked first beats on ingress 0, the first of them a CONFIG
    // header that waits in the header queue until its packet is decided

    // With staging 0 full and no fabric credit, give one push port a
    // credit, which frees one slot, and open a line L in it. A CONFIG first
    // beat A breaks L and, when its slot has not yet freed, waits for it;
    // its header waits for its packet. A second credit lead_a cycles after
    // the first frees A's slot. In the cycle in which the port then waits
    // for A's second beat, a paste first beat B breaks A and, when no slot
    // is free, waits as well; a third credit lead_b cycles after the second
    // frees B's slot, and B's second beat follows. A is rejected as a
    // broken packet; L and B are pushed. The credits go to the push port
    // with more of staging 0's lines waiting.
    //
    // At the pins, a first beat that waits for a slot holds ready low from
    // the cycle after it until its slot frees; the port then gives ready
    // for a second beat, which B takes. B therefore goes in gap = 2 + k
    // cycles after A when A waited k cycles. A beat that breaks a line is
    // followed by a cycle without ready, so a gap of 4 is also seen when A
    // found its slot at once; a gap of 3 shows a wait of one cycle, and a
    // gap of 5 or more a wait of three cycles or more. B's wait is not seen
    // at the pins, as the broken packet holds ready low after B.
    task park_queued_sequence(int window, int lead_a, int lead_b, output int gap);
      line_words_t words_l;
      line_words_t words_a;
      line_words_t words_b;
      logic [47:0] header_b;
      int tag_a;
      int tag_b;
      int waited;
      int unsigned started;
      int unsigned a_at;
      int unsigned b_at;
      int unsigned credit_l;
      int push;
      bit answered_a;
      bit answered_b;

      push = (waiting(0, 0) >= waiting(0, 1)) ? 0 : 1;
      if (waiting(0, push) < 3) fail($sformatf("lead %0d/%0d: %0d lines of staging 0 wait for push %0d, the sequence lets out 3", lead_a, lead_b, waiting(0, push), push));
      started = push_started[push];
      credit_l = cycle + 1;
      fabric_extra[push].push_back(credit_l);
      fabric_extra[push].push_back(credit_l + lead_a);
      fabric_extra[push].push_back(credit_l + lead_a + lead_b);
      words_l = encode_line(random_data());
      send_beat(0, 1, make_header(OPCODE_PASTE, window, take_tag(0)), words_l[3:0]);
      words_a = encode_line(config_words(broken_packet(OP_WRITE_CREDIT, window)));
      tag_a = take_tag(0);
      send_beat(0, 1, make_header(OPCODE_CONFIG, window, tag_a), words_a[3:0]);
      words_b = encode_line(random_data());
      tag_b = take_tag(0);
      header_b = make_header(OPCODE_PASTE, window, tag_b);
      send_beat(0, 1, header_b, words_b[3:0]);
      send_beat(0, 0, header_b, words_b[7:4]);

      // The cycles in which A and B go in
      waited = 0;
      while (beats[0].size() > 2 && waited < 200) begin
        tick();
        waited++;
      end
      a_at = last_beat[0];
      while (beats[0].size() > 1 && waited < 200) begin
        tick();
        waited++;
      end
      b_at = last_beat[0];
      if (beats[0].size() > 1) fail($sformatf("lead %0d/%0d: %0d first beats not taken after three credits", lead_a, lead_b, beats[0].size() - 1));

      gap = int'(b_at) - int'(a_at);

      // Every beat in, both headers answered
      answered_a = 0;
      answered_b = 0;
      waited = 0;
      while ((!answered_a || !answered_b || beats[0].size() > 0) && waited < 300) begin
        if (pins.rsp_valid[0] === 1'b1 && pins.rsp_tag[0] === tag_a[15:0]) begin
          answered_a = 1;
          if (pins.rsp_accept[0] !== 1'b0) fail($sformatf("lead %0d/%0d: broken CONFIG tag %h accepted", lead_a, lead_b, tag_a[15:0]));
        end
        if (pins.rsp_valid[0] === 1'b1 && pins.rsp_tag[0] === tag_b[15:0]) answered_b = 1;
        tick();
        waited++;
      end
      if (!answered_a || !answered_b || beats[0].size() > 0)
        fail($sformatf("lead %0d/%0d: A %s, B %s, %0d beats not taken", lead_a, lead_b,
                       answered_a ? "answered" : "not answered", answered_b ? "answered" : "not answered", beats[0].size()));

      // The three credits let out three lines; they stand for the fabric's
      // own credits of those lines, which it must not return again
      waited = 0;
      while (push_started[push] - started < 3 && waited < 200) begin
        tick();
        waited++;
      end
      if (push_started[push] - started != 3) fail($sformatf("lead %0d/%0d: push %0d sent %0d lines for 3 fabric credits", lead_a, lead_b, push, push_started[push] - started));
      repeat (3) if (fabric_due[push].size() > 0) void'(fabric_due[push].pop_back());
      tick(20);
      $display("[%0d] credits to push %0d in cycles %0d, %0d, %0d; A in cycle %0d, B in cycle %0d (gap %0d); %0d slots of staging 0 in use",
               cycle, push, credit_l, credit_l + lead_a, credit_l + lead_a + lead_b, a_at, b_at, gap, slots_in_use(0));

      // A's slot is free again: fill it
      if (slots_in_use(0) == 127) begin
        paste(0, window);
        wait_responses();
        tick(20);
      end
      if (slots_in_use(0) != 128) fail($sformatf("lead %0d/%0d: %0d slots of staging 0 in use after the sequence, expected 128", lead_a, lead_b, slots_in_use(0)));
    endtask

    task test_park_queued();
      int accepted_before [2];
      int pushed_before [2];
      int sequences;
      int waited_seen;
      int gap;
      int gaps [int];
      string text;
      start_run();
      configure(155, page_of(155), 10, 155, MODE_OPEN, 65536);
      wait_idle();
      accepted_before = accepted_port;
      pushed_before = pushed_port;
      begin_answers();
      config_rejects = 0;

      phase("ingress 0: both push ports held until its staging is full");
      fill_staging(0, 155);
      if (slots_in_use(0) != 128) fail($sformatf("ingress 0 stopped with %0d slots in use, the staging has 128", slots_in_use(0)));
      if (fabric_left(0) != 0 || fabric_left(1) != 0) fail($sformatf("fabric credits left while both push ports are held: %0d and %0d", fabric_left(0), fabric_left(1)));

      phase("ingress 0: a CONFIG first beat in place of a second beat, broken by a paste first beat in place of its own second beat, with credits 4 to 13 and 1 to 10 cycles after the one before");
      sequences = 0;
      waited_seen = 0;
      for (int lead_a = 4; lead_a <= 13; lead_a++) begin
        for (int lead_b = 1; lead_b <= 10; lead_b++) begin
          park_queued_sequence(155, lead_a, lead_b, gap);
          sequences++;
          config_rejects++;
          if (gaps.exists(gap)) gaps[gap]++;
          else gaps[gap] = 1;
          if (gap >= 5) waited_seen++;
        end
      end
      text = "";
      foreach (gaps[g]) text = {text, $sformatf(" %0d (%0d times)", g, gaps[g])};
      $display("[%0d] cycles from A to B:%s", cycle, text);
      $display("FIGURE park_queued_config_waited %0d", waited_seen);
      if (waited_seen == 0) fail("no CONFIG first beat was seen to wait three cycles or more for its slot");
      fabric_hold = '{0, 0};
      wait_idle(4000);
      answer_watch = 0;
      $display("[%0d] %0d pastes timed, %0d contended", cycle, answers_timed, answers_contended);

      phase("every line out once, and the breaks and rejects counted");
      check_equal("breaks on ingress 0", breaks[0], 2 * sequences);
      check_equal("lines pushed against lines accepted", pushed_port[0] + pushed_port[1] - pushed_before[0] - pushed_before[1],
                  accepted_port[0] + accepted_port[1] - accepted_before[0] - accepted_before[1]);
      expect_status(STATUS_FRAMING, breaks[0]);
      expect_status(STATUS_CONFIG_REJECT, config_rejects);
    endtask


    // ------------------------------------------------------------------
    // A full staging 0 that frees one slot below its last taken slot

    // Wait until a push port has started a number of lines in all
    task wait_pushes(int push, int count, string what);
      int waited;
      waited = 0;
      while (int'(push_started[push]) < count && waited < 400) begin
        tick();
        waited++;
      end
      if (int'(push_started[push]) != count) fail($sformatf("%s: push %0d started %0d lines, expected %0d", what, push, push_started[push], count));
    endtask

    // Free one slot with a fabric credit on a held push port, then take it
    // with one paste
    task free_and_take(int push, int window, string what);
      int target;
      target = int'(push_started[push]) + 1;
      fabric_extra[push].push_back(cycle + 1);
      wait_pushes(push, target, what);
      if (fabric_due[push].size() > 0) void'(fabric_due[push].pop_back());
      paste(0, window);
      wait_responses();
      tick(20);
      $display("[%0d] %s: %0d slots of staging 0 in use", cycle, what, slots_in_use(0));
      if (slots_in_use(0) != 128) fail($sformatf("%s: %0d slots of staging 0 in use, expected all 128", what, slots_in_use(0)));
    endtask

    task test_slot_wrap();
      int accepted_before [2];
      int pushed_before [2];
      int rejected_before [2];
      start_run();

      // Slots are taken in turn from reset on. The two packets take the
      // first two, the 16 lines the push ports have credits for the next
      // 16 and 38 rejected pastes the rest up to slot 55, so that the
      // full staging has its oldest lines in slots 56 and 57.
      phase("configure a window, then send lines through staging 0 until its next slot is 56");
      configure(170, page_of(170), 10, 170, MODE_OPEN, 65536);
      wait_idle();
      accepted_before = accepted_port;
      rejected_before = rejected_port;
      pushed_before = pushed_port;
      fabric_hold = '{1, 1};
      for (int i = 0; i < 16; i++) paste(0, 170);
      wait_responses();
      wait_pushes(0, 8, "lines with the reset credits");
      wait_pushes(1, 8, "lines with the reset credits");
      for (int i = 0; i < 38; i++) paste(0, 171);
      wait_responses();
      tick(20);

      phase("fill staging 0 with 128 lines for the held push ports");
      for (int i = 0; i < 128; i++) paste(0, 170);
      wait_responses(2000);
      tick(20);
      $display("[%0d] staging 0 holds %0d lines, fabric credits left %0d and %0d", cycle, slots_in_use(0), fabric_left(0), fabric_left(1));
      if (slots_in_use(0) != 128) fail($sformatf("staging 0 holds %0d lines, expected all 128", slots_in_use(0)));

      // The oldest line for push 1 leaves and a paste takes its slot above
      // the last one taken. The oldest line for push 0 then leaves from the
      // slot below it, which the next paste can only find from the bottom.
      phase("free the slot of the oldest line for push 1 and take it, then the slot below it for push 0");
      free_and_take(1, 170, "oldest line for push 1 out, one paste in");
      free_and_take(0, 170, "oldest line for push 0 out, one paste in");

      phase("release both push ports");
      fabric_hold = '{0, 0};
      wait_idle(4000);
      expect_pastes("slot wrap", accepted_before, rejected_before, 146, 38, 0, 0);
      check_equal("lines pushed against lines accepted", pushed_port[0] + pushed_port[1] - pushed_before[0] - pushed_before[1], 146);
    endtask

    // ------------------------------------------------------------------
    // Read packets behind a broken line while staging 0 streams

    // From reset, let staging 0 take lines for both held push ports, then
    // release them so that it pushes in every frame, and send a read
    // packet right behind first beats that break one another. The
    // staging's writes then lag behind, and the packet can be decided
    // before its own line is written. A lost reply stops port 0, so every
    // sequence starts from reset.
    task read_behind_breaks(int operation, int breaks_ahead, int offset);
      line_words_t words;
      config_t packet;
      int waited;
      int streamed;
      int unsigned ready_seen_at;
      int unsigned second_at;
      int unsigned answer_at;
      int tag;
      bit replied;
      string name;
      name = (operation == OP_READ_CONTEXT) ? "read context" : (operation == OP_READ_CREDIT) ? "read credit" : "read status";
      reset_now(2);
      start_run();
      configure(160, page_of(160), 10, 160, MODE_OPEN, 65536);
      wait_idle();
      fabric_hold = '{1, 1};
      for (int i = 0; i < 30; i++) paste(0, 160);
      wait_responses();
      tick(10);
      fabric_hold = '{0, 0};
      tick(offset);

      // Send the breaking first beats, the packet and two pastes behind it
      for (int k = 0; k < breaks_ahead; k++) begin
        words = encode_line(random_data());
        send_beat(0, 1, make_header(OPCODE_PASTE, 160, take_tag(0)), words[3:0]);
      end
      packet = read_packet(operation, 160, STATUS_FRAMING);
      tag = take_tag(0);
      words = encode_line(config_words(packet));
      send_words(0, make_header(OPCODE_CONFIG, packet.window, tag), words);
      paste(0, 160);
      paste(0, 160);

      // Follow the packet at the pins until its reply starts
      second_at = 0;
      answer_at = 0;
      ready_seen_at = cycle;
      streamed = 0;
      waited = 0;
      while (!reply_seen.exists(packet.reply_address) && waited < 400) begin
        if (pins.ing_ready[0] === 1'b1) ready_seen_at = cycle;
        if (second_at == 0 && pins.ing_ready[0] === 1'b1 && drive_ing_valid[0] === 1'b1 && drive_ing_first[0] === 1'b0 && drive_ing_data[0] === words[7:4]) second_at = cycle;
        if (second_at != 0 && answer_at == 0) begin
          for (int p = 0; p < 2; p++) streamed += int'(pins.push_valid[p] === 1'b1 && pins.push_first[p] === 1'b1);
          if (pins.rsp_valid[0] === 1'b1 && pins.rsp_tag[0] === tag[15:0]) answer_at = cycle;
        end
        tick();
        waited++;
      end
      replied = reply_seen.exists(packet.reply_address);
      kept_sequences++;
      kept_replied += int'(replied);
      $display("[%0d] %s behind %0d breaking first beats, %0d cycles after the release: second beat in cycle %0d, answered in cycle %0d, %0d lines pushed between them, %s",
               cycle, name, breaks_ahead, offset, second_at, answer_at, streamed, replied ? "reply pushed" : "no reply");
      if (!replied) begin
        fail($sformatf("%s (tag %h, reply address %h) behind %0d breaking first beats: answered in cycle %0d, %0d cycles after its second beat, but no reply within %0d cycles; ing0_ready low since cycle %0d, %0d beats and %0d headers of port 0 waiting",
                       name, tag[15:0], packet.reply_address, breaks_ahead, answer_at, answer_at - second_at, waited, ready_seen_at + 1, beats[0].size(), pending[0].size()));
        return;
      end
      wait_idle();
    endtask

    // Counts of the run kept_read. Verilator 5.046 printed them as 0 after
    // the loops when nothing displayed them inside the loops.
    int kept_sequences;
    int kept_replied;

    task test_kept_read();
      int operations [3];
      operations = '{OP_READ_CONTEXT, OP_READ_CREDIT, OP_READ_STATUS};
      kept_sequences = 0;
      kept_replied = 0;
      for (int o = 0; o < 3; o++) begin
        phase($sformatf("read operation %0d behind 1 or 3 breaking first beats, 2 to 5 cycles after staging 0 starts to push", operations[o]));
        for (int breaks_ahead = 1; breaks_ahead <= 3; breaks_ahead += 2) begin
          for (int offset = 2; offset <= 5; offset++) begin
            read_behind_breaks(operations[o], breaks_ahead, offset);
          end
        end
        $display("[%0d] %0d of %0d read packets replied so far", cycle, kept_replied, kept_sequences);
      end
      $display("FIGURE read_behind_breaks_replied %0d", kept_replied);
      $display("[%0d] %0d of %0d read packets behind broken lines replied", cycle, kept_replied, kept_sequences);
      if (kept_sequences != 24) fail($sformatf("%0d read sequences counted, the run sends 24", kept_sequences));

      // Free port 0 for the status reads that close the run
      if (kept_replied != kept_sequences) begin
        reset_now(2);
        start_run();
      end
    endtask

    task run_test(string name);
      case (name)
        "selftest": begin
          tick(2);
        end
        "workload": begin
          cycle_limit = cycle + 5000;
          test_workload();
        end
        "shared": begin
          cycle_limit = cycle + 5000;
          test_shared();
        end
        "credits": begin
          cycle_limit = cycle + 5000;
          test_credits();
        end
        "config": begin
          cycle_limit = cycle + 8000;
          test_config();
        end
        "framing": begin
          cycle_limit = cycle + 8000;
          test_framing();
        end
        "ecc": begin
          cycle_limit = cycle + 5000;
          test_ecc();
        end
        "blocked": begin
          cycle_limit = cycle + 8000;
          test_blocked();
        end
        "reset": begin
          cycle_limit = cycle + 8000;
          test_reset();
        end
        "windows": begin
          cycle_limit = cycle + 8000;
          test_windows();
        end
        "random": begin
          cycle_limit = cycle + 8000;
          test_random();
        end
        "line_wait": begin
          cycle_limit = cycle + 12000;
          test_line_wait();
        end
        "full_break": begin
          cycle_limit = cycle + 8000;
          test_full_break();
        end
        "park_late": begin
          cycle_limit = cycle + 12000;
          test_park_late();
        end
        "park_queued": begin
          cycle_limit = cycle + 12000;
          test_park_queued();
        end
        "slot_wrap": begin
          cycle_limit = cycle + 8000;
          test_slot_wrap();
        end
        "kept_read": begin
          cycle_limit = cycle + 30000;
          test_kept_read();
        end
        "config_break": begin
          cycle_limit = cycle + 30000;
          test_config_break();
        end
        default: fail($sformatf("no run named %s", name));
      endcase
      if (name != "selftest") begin
        wait_idle();
        phase("every status counter");
        for (int n = 0; n < STATUS_COUNTERS; n++) send_config(read_packet(OP_READ_STATUS, 0, n));
        wait_idle();
      end
    endtask

    function new(virtual cps_pins pins, string test_name, int seed);
      super.new(pins, test_name, seed);
    endfunction

    // Split a list of run names at its commas
    function void split_names(string list, ref string names [$]);
      int from;
      names.delete();
      from = 0;
      for (int i = 0; i <= list.len(); i++) begin
        if (i == list.len() || list[i] == ",") begin
          if (i > from) names.push_back(list.substr(from, i - 1));
          from = i + 1;
        end
      end
    endfunction

    // +test names one run or a comma-separated list of them, which run in
    // turn, each from reset as a run of its own does. The design file's run
    // list holds twelve entries at most, so later runs share an entry.
    task run();
      int failures;
      string names [$];
      failures = self_test();
      if (failures != 0) fail($sformatf("reference model self-test: %0d failures", failures));
      else $display("reference model self-test passed");
      split_names(test_name, names);
      if (names.size() == 0) fail("no run named");
      foreach (names[i]) begin
        if (i > 0) begin
          $display("[%0d] run %s", cycle, names[i]);
          reset_now(2);
        end
        run_test(names[i]);
      end
      check_headers();
      summary();
      finished = 1;
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL");
        $error("%0d checks failed", errors);
      end
    endtask
  endclass

endpackage
