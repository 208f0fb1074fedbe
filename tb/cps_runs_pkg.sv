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
      foreach (windows[i]) begin
        int size;
        size = random.below(2);
        configure(windows[i], page_of(windows[i]), size, random.below(256), MODE_OPEN, random.between(1, 8));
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
          if (random.chance(4)) words = flip(words, random.below(8), random.below(72));
          if (random.chance(1)) words = flip(flip(words, 3, 10), 3, 11);
          if (random.chance(1) && i < per_port - 1) begin
            send_beat(p, 1, make_header(OPCODE_PASTE, window, take_tag(p)), words[3:0], gap, (i == 0) ? start + p : 0);
            continue;
          end
          send_words(p, make_header(OPCODE_PASTE, window, take_tag(p)), words, gap, beat_gap, (i == 0) ? start + p : 0);
          if (p == 0 && random.chance(3)) send_config(read_packet(OP_READ_CREDIT, windows[random.below(6)]));
        end
      end
      for (int k = 0; k < 16; k++) return_at(random.below(2), windows[random.below(6)], random.between(1, 3), start + 60 * k + random.below(40));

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

    task run_test(string name);
      case (name)
        "selftest": begin
          tick(2);
        end
        "workload": begin
          cycle_limit = 5000;
          test_workload();
        end
        "shared": begin
          cycle_limit = 5000;
          test_shared();
        end
        "credits": begin
          cycle_limit = 5000;
          test_credits();
        end
        "config": begin
          cycle_limit = 8000;
          test_config();
        end
        "framing": begin
          cycle_limit = 8000;
          test_framing();
        end
        "ecc": begin
          cycle_limit = 5000;
          test_ecc();
        end
        "blocked": begin
          cycle_limit = 8000;
          test_blocked();
        end
        "reset": begin
          cycle_limit = 8000;
          test_reset();
        end
        "windows": begin
          cycle_limit = 8000;
          test_windows();
        end
        "random": begin
          cycle_limit = 8000;
          test_random();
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

    task run();
      int failures;
      failures = self_test();
      if (failures != 0) fail($sformatf("reference model self-test: %0d failures", failures));
      else $display("reference model self-test passed");
      run_test(test_name);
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
