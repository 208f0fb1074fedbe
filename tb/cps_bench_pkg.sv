// Alliston-CPS testbench monitor, drivers and scoreboard

package cps_bench_pkg;
  import cps_ref_pkg::*;

  typedef struct {
    bit first;
    logic [47:0] header;
    logic [287:0] data;
    int gap;
    int unsigned not_before;
  } beat_t;

  typedef struct {
    int window;
    int count;
    int unsigned at;
  } return_item_t;

  typedef struct {
    int window;
    int unsigned due;
  } consumer_item_t;

  class cps_bench;
    virtual cps_pins pins;
    cps_ref model;
    cps_random random;
    string test_name;
    int seed;
    int unsigned cycle;
    int unsigned cycle_limit;
    int errors;
    bit finished;
    bit trace;

    // Report a failed check
    function void fail(string message);
      errors++;
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
      $error("%s", message);
    endfunction

    // ------------------------------------------------------------------
    // Drivers

    beat_t beats [2][$];
    int unsigned last_beat [2];
    return_item_t return_queue [2][$];
    consumer_item_t consumer_queue [$];
    bit consumer_on [WINDOWS];
    int consumer_delay_min = 6;
    int consumer_delay_max = 14;
    int unsigned fabric_due [2][$];
    int unsigned fabric_extra [2][$];
    bit fabric_hold [2];
    int fabric_delay_min = 2;
    int fabric_delay_max = 6;
    bit flushed = 0;

    // Inputs of the cycle under way, replaced at each edge by those of the
    // next cycle, which the top module applies
    logic         drive_ing_valid [2];
    logic         drive_ing_first [2];
    logic [47:0]  drive_ing_hdr [2];
    logic [287:0] drive_ing_data [2];
    logic         drive_crd_valid [2];
    logic [7:0]   drive_crd_window [2];
    logic [16:0]  drive_crd_count [2];
    logic         drive_push_credit [2];

    // Drop what the fabric side holds, as the fabric stop does in reset
    function void flush_drivers();
      for (int p = 0; p < 2; p++) begin
        for (int i = 0; i < beats[p].size(); i++) first_beats_dropped += int'(beats[p][i].first);
        beats[p].delete();
        return_queue[p].delete();
        fabric_due[p].delete();
        fabric_extra[p].delete();
      end
      consumer_queue.delete();
    endfunction

    // Take every due consumer credit of one window into one return
    function bit consumer_pick(int unsigned n, output int window, output int count);
      int index;
      index = -1;
      foreach (consumer_queue[i]) begin
        if (consumer_queue[i].due <= n) begin
          index = i;
          break;
        end
      end
      if (index < 0) return 0;
      window = consumer_queue[index].window;
      count = 0;
      for (int i = consumer_queue.size() - 1; i >= 0; i--) begin
        if (consumer_queue[i].window == window && consumer_queue[i].due <= n && count < 65536) begin
          count++;
          consumer_queue.delete(i);
        end
      end
      return 1;
    endfunction

    function void drive(int unsigned n);
      if (pins.rst_n !== 1'b1) begin
        if (!flushed) flush_drivers();
        flushed = 1;
      end else begin
        flushed = 0;
      end

      // Ingress beats
      for (int p = 0; p < 2; p++) begin
        if (drive_ing_valid[p] === 1'b1 && pins.ing_ready[p] === 1'b1 && pins.rst_n === 1'b1 && beats[p].size() > 0) begin
          void'(beats[p].pop_front());
          last_beat[p] = n - 1;
        end
        if (beats[p].size() > 0 && n >= beats[p][0].not_before && n >= last_beat[p] + 1 + beats[p][0].gap) begin
          drive_ing_valid[p] = 1'b1;
          drive_ing_first[p] = beats[p][0].first;
          drive_ing_hdr[p] = beats[p][0].header;
          drive_ing_data[p] = beats[p][0].data;
        end else begin
          drive_ing_valid[p] = 1'b0;
        end
      end

      // Credit returns
      for (int q = 0; q < 2; q++) begin
        int window;
        int count;
        if (return_queue[q].size() > 0 && return_queue[q][0].at <= n) begin
          drive_crd_valid[q] = 1'b1;
          drive_crd_window[q] = return_queue[q][0].window[7:0];
          drive_crd_count[q] = return_queue[q][0].count[16:0];
          void'(return_queue[q].pop_front());
        end else if (consumer_pick(n, window, count)) begin
          drive_crd_valid[q] = 1'b1;
          drive_crd_window[q] = window[7:0];
          drive_crd_count[q] = count[16:0];
        end else begin
          drive_crd_valid[q] = 1'b0;
        end
      end

      // Fabric credits
      for (int p = 0; p < 2; p++) begin
        bit credit;
        credit = 0;
        if (fabric_extra[p].size() > 0 && fabric_extra[p][0] <= n) begin
          credit = 1;
          void'(fabric_extra[p].pop_front());
        end else if (!fabric_hold[p]) begin
          for (int i = 0; i < fabric_due[p].size(); i++) begin
            if (fabric_due[p][i] <= n) begin
              credit = 1;
              fabric_due[p].delete(i);
              break;
            end
          end
        end
        drive_push_credit[p] = credit;
      end
    endfunction

    // ------------------------------------------------------------------
    // Line records

    typedef struct {
      int port;
      kind_e kind;
      int opcode;
      int window;
      int tag;
      int unsigned first_cycle;
      int unsigned second_cycle;
      bit has_second;
      bit broken;
      line_data_t data;
      logic [7:0] entry_bad;
      logic [7:0] mask;
      bit decided;
      bit accepted;
      bit lost;
      int unsigned lost_at;
      logic [47:0] address;
      int target;
      config_t packet;
    } line_t;

    function line_t blank_line();
      line_t line;
      line.port = 0;
      line.kind = KIND_OTHER;
      line.opcode = 0;
      line.window = 0;
      line.tag = 0;
      line.first_cycle = 0;
      line.second_cycle = 0;
      line.has_second = 0;
      line.broken = 0;
      line.data = '0;
      line.entry_bad = '0;
      line.mask = '0;
      line.decided = 0;
      line.accepted = 0;
      line.lost = 0;
      line.lost_at = 0;
      line.address = '0;
      line.target = 0;
      line.packet = '{default: 0};
      return line;
    endfunction

    line_t lines [int];
    logic [63:0] reply_values [int][$];
    int next_id = 0;
    int open_line [2];
    int pending [2][$];
    int expected [logic [47:0]][$];
    logic [63:0] reply_seen [logic [47:0]];
    logic [63:0] reply_explicit [logic [47:0]];
    int turn [CREDIT_BANKS];
    int replies_unstarted = 0;
    int unsigned last_reply_start = 0;

    // Monitor state
    bit in_reset = 1;
    bit quiet = 0;
    int unsigned release_cycle = 0;
    bit ready_risen [2];
    bit init_done = 0;
    int unsigned reset_age = 0;
    int unsigned resets = 0;
    bit push_open [2];
    logic [59:0] push_open_cmd [2];
    logic [287:0] push_open_data [2];
    int unsigned push_open_cycle [2];
    int unsigned push_started [2];
    int unsigned push_credits [2];

    // Counts for the run summary and the tests
    int headers = 0;
    int accepted = 0;
    int rejected = 0;
    int pushed = 0;
    int pushed_port [2];
    int replies = 0;
    int returns_applied = 0;
    int returns_ignored = 0;
    int contended = 0;
    int meetings = 0;
    int merges = 0;
    int uncertain = 0;
    int held [2];
    int next_tag [2];
    int accepted_port [2];
    int rejected_port [2];
    int first_beats_sent;
    int first_beats_dropped;

    function void clear_bench_state();
      lines.delete();
      reply_values.delete();
      expected.delete();
      for (int p = 0; p < 2; p++) begin
        open_line[p] = -1;
        pending[p].delete();
        push_open[p] = 0;
        push_started[p] = 0;
        push_credits[p] = 0;
        held[p] = 0;
      end
      for (int b = 0; b < CREDIT_BANKS; b++) turn[b] = 0;
      replies_unstarted = 0;
      last_reply_start = 0;
      model.reset();
    endfunction

    // ------------------------------------------------------------------
    // Monitor

    function void observe(int unsigned c);
      bit resetting;
      bit first_ready;
      resetting = (pins.rst_n !== 1'b1);
      if (!resetting && in_reset) begin
        in_reset = 0;
        release_cycle = c;
      end
      check_quiet(c, resetting);
      if (resetting) begin
        if (!in_reset) begin
          resets++;
          $display("[%0d] reset sampled", c);
        end
        in_reset = 1;
        quiet = 1;
        reset_age = 0;
        ready_risen[0] = 0;
        ready_risen[1] = 0;
        init_done = 0;
        clear_bench_state();
        return;
      end
      reset_age++;
      first_ready = pins.ing_ready[0] === 1'b1 && !init_done;
      if (first_ready) begin
        init_done = 1;
        $display("[%0d] initialization done", c);
      end
      observe_returns(c, first_ready);
      observe_ingress(c);
      observe_responses(c);
      observe_pushes(c);
      for (int p = 0; p < 2; p++) if (drive_push_credit[p] === 1'b1) push_credits[p]++;
      watch(c);
    endfunction

    // Checks of a run that follow the pins in every cycle out of reset,
    // called once the monitor has taken the cycle
    virtual function void watch(int unsigned c);
    endfunction

    // Ready and valid stay low from the first reset edge to the end of the sweep
    function void check_quiet(int unsigned c, bit resetting);
      if (!quiet) return;
      for (int p = 0; p < 2; p++) begin
        if (pins.push_valid[p] !== 1'b0) fail($sformatf("push%0d_valid is %b during reset or initialization", p, pins.push_valid[p]));
        if (pins.rsp_valid[p] !== 1'b0) fail($sformatf("rsp%0d_valid is %b during reset or initialization", p, pins.rsp_valid[p]));
      end
      for (int p = 0; p < 2; p++) begin
        if (ready_risen[p]) continue;
        if (pins.ing_ready[p] === 1'b1) begin
          if (resetting) fail($sformatf("ing%0d_ready is 1 in a reset cycle", p));
          else if (c < release_cycle + 256) fail($sformatf("ing%0d_ready rose %0d cycles after reset, before the 256-cycle initialization", p, c - release_cycle));
          ready_risen[p] = 1;
        end else if (pins.ing_ready[p] !== 1'b0) begin
          fail($sformatf("ing%0d_ready is %b during reset or initialization", p, pins.ing_ready[p]));
        end else if (!resetting && c > release_cycle + 300) begin
          fail($sformatf("ing%0d_ready still low 300 cycles after reset", p));
          ready_risen[p] = 1;
        end
      end
      if (ready_risen[0] && ready_risen[1]) quiet = 0;
    endfunction

    // The pins carry the chosen return, or the one placed on the first ready cycle
    function void observe_returns(int unsigned c, bit first_ready);
      for (int q = 0; q < 2; q++) begin
        bit valid;
        int window;
        int count;
        valid = drive_crd_valid[q] === 1'b1;
        window = int'(drive_crd_window[q]);
        count = int'(drive_crd_count[q]);
        if (first_ready && pins.rise_armed === 1'b1 && pins.rise_port == q) begin
          valid = 1;
          window = int'(pins.rise_window);
          count = int'(pins.rise_count);
        end
        if (!valid) continue;
        if (init_done) begin
          model.add_return(c, window, count);
          returns_applied++;
        end else begin
          returns_ignored++;
        end
      end
    endfunction

    // Check and correct one beat's words as they enter
    function void take_beat(int id, int beat, logic [287:0] bus, int unsigned c);
      line_t line;
      line = lines[id];
      for (int j = 0; j < 4; j++) begin
        logic [63:0] data;
        ecc_e result;
        int k;
        k = beat * 4 + j;
        result = secded_decode(bus[72 * j +: 72], data);
        line.data[k] = data;
        if (result == ECC_CORRECTED) model.count_event(STATUS_CORRECTED_ENTRY + line.port, c);
        if (result == ECC_UNCORRECTABLE) begin
          line.entry_bad[k] = 1'b1;
          model.count_event(STATUS_UNCORRECTABLE_ENTRY + line.port, c);
        end
      end
      lines[id] = line;
    endfunction

    function void observe_ingress(int unsigned c);
      for (int p = 0; p < 2; p++) begin
        if (drive_ing_valid[p] !== 1'b1 || pins.ing_ready[p] !== 1'b1) continue;
        if (drive_ing_first[p] === 1'b1) begin
          line_t line;
          int id;
          int opcode;

          // A first beat where a second is due breaks the open line
          if (open_line[p] >= 0) begin
            lines[open_line[p]].broken = 1;
            model.count_event(STATUS_FRAMING + p, c);
            finish_line(open_line[p]);
            open_line[p] = -1;
          end

          id = next_id++;
          opcode = int'(drive_ing_hdr[p][3:0]);
          line = blank_line();
          line.port = p;
          line.opcode = opcode;
          line.kind = (opcode == OPCODE_PASTE) ? KIND_PASTE : (opcode == OPCODE_CONFIG && p == 0) ? KIND_CONFIG : KIND_OTHER;
          line.window = int'(drive_ing_hdr[p][11:4]);
          line.tag = int'(drive_ing_hdr[p][27:12]);
          line.first_cycle = c;
          line.mask = model.pending_mask[p];
          model.pending_mask[p] = '0;
          lines[id] = line;
          take_beat(id, 0, drive_ing_data[p], c);
          pending[p].push_back(id);
          open_line[p] = id;
          headers++;
        end else begin
          if (open_line[p] < 0) begin
            model.count_event(STATUS_FRAMING + p, c);
            continue;
          end
          take_beat(open_line[p], 1, drive_ing_data[p], c);
          lines[open_line[p]].has_second = 1;
          lines[open_line[p]].second_cycle = c;
          if (lines[open_line[p]].kind == KIND_CONFIG) lines[open_line[p]].packet = config_fields(lines[open_line[p]].data);
          finish_line(open_line[p]);
          open_line[p] = -1;
        end
      end
    endfunction

    // Forget a line once nothing more is expected of it
    function void finish_line(int id);
      if (!lines.exists(id)) return;
      if (lines[id].decided && !(lines[id].kind == KIND_PASTE && lines[id].accepted)) lines.delete(id);
    endfunction

    // ------------------------------------------------------------------
    // Responses

    function bit timed(line_t line);
      if (line.kind == KIND_PASTE) return 1;
      return line.kind == KIND_CONFIG && line.has_second && !line.broken;
    endfunction

    function int unsigned earliest(line_t line);
      if (line.kind == KIND_PASTE) return line.first_cycle + 5;
      if (line.kind == KIND_CONFIG && line.has_second) return line.second_cycle + 6;
      return line.first_cycle + 1;
    endfunction

    function bit intact(line_t line);
      return line.has_second && !line.broken && line.entry_bad == '0;
    endfunction

    function bit is_read(line_t line);
      return line.packet.operation inside {OP_READ_CONTEXT, OP_READ_CREDIT, OP_READ_STATUS};
    endfunction

    // Window that the header asks the credit bank for, or -1
    function int bank_window(line_t line);
      if (line.kind == KIND_PASTE) return line.window;
      if (line.kind == KIND_CONFIG && line.has_second && !line.broken) return line.packet.window;
      return -1;
    endfunction

    // A packet whose operation has no window may or may not take the bank
    function bit doubtful(line_t line);
      return line.kind == KIND_CONFIG && !(intact(line) && config_window_op(line.packet));
    endfunction

    // The header must be answered in this very cycle
    function bit firm(line_t line, int unsigned c);
      if (!timed(line)) return 0;
      if (!(c == earliest(line) || (line.lost && line.lost_at + 1 == c))) return 0;
      if (line.kind == KIND_CONFIG && is_read(line) && intact(line)) begin
        if (replies_unstarted > 0 || last_reply_start > line.second_cycle) return 0;
      end
      return 1;
    endfunction

    function void observe_responses(int unsigned c);
      int head [2];
      bit answered [2];
      bit must [2];
      bit lost_now [2];
      line_t x [2];

      for (int p = 0; p < 2; p++) begin
        head[p] = (pending[p].size() > 0) ? pending[p][0] : -1;
        answered[p] = (pins.rsp_valid[p] === 1'b1);
        lost_now[p] = 0;
        must[p] = 0;
        if (head[p] >= 0) x[p] = lines[head[p]];
        if (answered[p] && head[p] < 0) begin
          fail($sformatf("response on port %0d (tag %h) without a header waiting", p, pins.rsp_tag[p]));
          answered[p] = 0;
        end
        if (answered[p]) begin
          if (pins.rsp_tag[p] !== x[p].tag[15:0]) fail($sformatf("port %0d response tag %h, header tag %h was next", p, pins.rsp_tag[p], x[p].tag[15:0]));
          if (x[p].kind == KIND_CONFIG && !x[p].has_second && !x[p].broken) fail($sformatf("CONFIG tag %h answered before its second beat", x[p].tag[15:0]));
          else if (timed(x[p]) && c < earliest(x[p])) fail($sformatf("port %0d tag %h answered in cycle %0d after its first beat, before cycle %0d", p, x[p].tag[15:0], c - x[p].first_cycle, earliest(x[p]) - x[p].first_cycle));
        end
        if (head[p] >= 0) must[p] = firm(x[p], c);
      end

      // Requests of both ports for one credit bank
      if (head[0] >= 0 && head[1] >= 0 && bank_window(x[0]) >= 0 && bank_window(x[1]) >= 0 && c >= earliest(x[0]) && c >= earliest(x[1])) begin
        int w0;
        int w1;
        int bank;
        w0 = bank_window(x[0]);
        w1 = bank_window(x[1]);
        bank = bank_of(w0);
        if (w0 != w1 && bank_of(w1) == bank) begin
          if (answered[0] && answered[1]) begin
            if (!doubtful(x[0])) fail($sformatf("windows %0d and %0d of bank %0d decided in one cycle", w0, w1, bank));
          end else if (answered[0] || answered[1]) begin
            int winner;
            int loser;
            winner = answered[0] ? 0 : 1;
            loser = 1 - winner;
            if (must[loser]) begin
              meetings++;
              if (turn[bank] >= 0 && turn[bank] != winner) fail($sformatf("bank %0d gave window %0d of port %0d the turn that belonged to port %0d", bank, bank_window(x[winner]), winner, turn[bank]));
              turn[bank] = loser;
              lines[head[loser]].lost = 1;
              lines[head[loser]].lost_at = c;
              lost_now[loser] = 1;
            end else if (turn[bank] == winner) begin
              // whether the waiting header asked for the bank is not known
              turn[bank] = -1;
            end
          end
        end else if (w0 == w1 && must[0] && must[1] && answered[0] != answered[1]) begin
          fail($sformatf("pastes of both ports to window %0d in one cycle not decided together", w0));
        end
      end

      for (int p = 0; p < 2; p++) begin
        if (must[p] && !answered[p] && !lost_now[p])
          fail($sformatf("port %0d tag %h (window %0d) not answered in cycle %0d after its first beat, nothing contends with it", p, x[p].tag[15:0], bank_window(x[p]), c - x[p].first_cycle));
      end

      // Decide what was answered
      if (answered[0] && answered[1] && bank_window(x[0]) >= 0 && bank_window(x[0]) == bank_window(x[1]) && window_operation(x[0]) && window_operation(x[1])) begin
        merges++;
        decide_window(c, head, answered, bank_window(x[0]), 0, 1);
      end else begin
        for (int p = 0; p < 2; p++) if (answered[p]) decide_single(c, head[p]);
      end
      for (int p = 0; p < 2; p++) begin
        if (answered[p]) begin
          void'(pending[p].pop_front());
          if (lines.exists(head[p])) begin
            lines[head[p]].decided = 1;
            if (open_line[p] != head[p]) finish_line(head[p]);
          end
        end
      end
    endfunction

    function bit window_operation(line_t line);
      if (line.kind == KIND_PASTE) return 1;
      return line.kind == KIND_CONFIG && intact(line) && config_window_op(line.packet);
    endfunction

    function operation_t operation_of(line_t line, int unsigned c);
      operation_t operation;
      operation.port = line.port;
      operation.kind = line.kind;
      operation.first = (line.kind == KIND_PASTE) ? line.first_cycle : line.second_cycle + 1;
      operation.contended = (c != earliest(line));
      operation.accepted = (pins.rsp_accept[line.port] === 1'b1);
      operation.packet = line.packet;
      return operation;
    endfunction

    function void decide_single(int unsigned c, int id);
      int heads [2];
      bit answered [2];
      line_t line;
      line = lines[id];
      heads[line.port] = id;
      heads[1 - line.port] = -1;
      answered[line.port] = 1;
      answered[1 - line.port] = 0;
      if (window_operation(line)) begin
        decide_window(c, heads, answered, bank_window(line), line.port, line.port);
      end else if (line.kind == KIND_CONFIG) begin
        decide_config(c, id);
      end else begin
        // other opcodes and CONFIG on port 1 are rejected and dropped
        if (pins.rsp_accept[line.port] !== 1'b0) fail($sformatf("port %0d header with opcode %0d (tag %h) accepted", line.port, line.opcode, line.tag[15:0]));
        rejected++;
      end
    endfunction

    // Packets that touch no window's credits: status read, error mask, invalid
    function void decide_config(int unsigned c, int id);
      line_t line;
      bit valid;
      line = lines[id];
      valid = intact(line) && config_valid(line.packet);
      if (trace) $display("[%0d] decide config %0d tag %h: %s", c, line.packet.operation, line.tag[15:0], valid ? "valid" : "invalid");
      if ((pins.rsp_accept[0] === 1'b1) != valid) fail($sformatf("CONFIG operation %0d tag %h answered %s, expected %s", line.packet.operation, line.tag[15:0], pins.rsp_accept[0] === 1'b1 ? "accept" : "reject", valid ? "accept" : "reject"));
      if (!valid) begin
        model.count_event(STATUS_CONFIG_REJECT, c);
        rejected++;
        return;
      end
      accepted++;
      if (line.packet.operation == OP_READ_STATUS) begin
        int low;
        int high;
        logic [63:0] values [$];
        if (line.packet.counter == STATUS_CLAMP) begin
          model.clamp_bounds(low, high);
        end else begin
          low = model.status_until(line.packet.counter, line.second_cycle > 10 ? line.second_cycle - 10 : 0);
          high = model.status_until(line.packet.counter, c + 10);
        end
        for (int v = low; v <= high && v <= low + 64; v++) values.push_back(64'(v));
        expect_reply(c, line, values);
      end else if (line.packet.operation == OP_WRITE_MASK) begin
        model.pending_mask[0] = line.packet.mask0;
        model.pending_mask[1] = line.packet.mask1;
      end
    endfunction

    function void expect_reply(int unsigned c, line_t line, logic [63:0] values [$]);
      line_t reply;
      int id;
      id = next_id++;
      reply = blank_line();
      reply.kind = KIND_REPLY;
      reply.port = 0;
      reply.decided = 1;
      reply.accepted = 1;
      reply.has_second = 1;
      reply.address = line.packet.reply_address;
      reply.target = line.packet.reply_target;
      reply.tag = line.tag;
      lines[id] = reply;
      reply_values[id] = values;
      expected[reply.address].push_back(id);
      replies_unstarted++;
    endfunction

    // Decide the window operations answered in this cycle, port 0 first
    function void decide_window(int unsigned c, int heads [2], bit answered [2], int window, int first_port, int last_port);
      model.group.delete();
      for (int p = first_port; p <= last_port; p++) begin
        if (answered[p]) model.group.push_back(operation_of(lines[heads[p]], c));
        if (answered[p] && c != earliest(lines[heads[p]])) contended++;
      end
      model.decide(window, c);
      if (model.widest > 1) uncertain = model.widest;
      for (int g = 0; g < model.group.size(); g++) begin
        int id;
        line_t line;
        outcome_t result;
        id = heads[model.group[g].port];
        line = lines[id];
        result = model.outcome[g];
        if (trace) $display("[%0d] decide window %0d port %0d tag %h %s first %0d%s: %s, count %0d tail %0d (%0d states)", c, window, line.port, line.tag[15:0],
                            line.kind == KIND_PASTE ? "paste" : $sformatf("config %0d", line.packet.operation), model.group[g].first,
                            model.group[g].contended ? " contended" : "", model.group[g].accepted ? "accept" : "reject",
                            model.states[window][0].count, model.tail[window], model.states[window].size());
        if (line.kind == KIND_PASTE) begin
          if (!result.ok) begin
            if (!result.could_accept && !result.could_reject)
              fail($sformatf("window %0d: no credit state fits the returns seen by port %0d tag %h", window, line.port, line.tag[15:0]));
            else if (model.group[g].accepted && !result.could_accept)
              fail($sformatf("window %0d: port %0d tag %h accepted beyond the credits on hand (mode %0d)", window, line.port, line.tag[15:0], model.mode[window]));
            else if (!model.group[g].accepted)
              fail($sformatf("window %0d: port %0d tag %h rejected while the window had credits", window, line.port, line.tag[15:0]));
            else
              fail($sformatf("window %0d: port %0d tag %h, credit model out of states", window, line.port, line.tag[15:0]));
          end
          if (model.group[g].accepted) begin
            accepted++;
            accepted_port[line.port]++;
            held[line.port]++;
            line.accepted = 1;
            line.address = result.address;
            line.target = result.target;
            lines[id] = line;
            expected[result.address].push_back(id);
          end else begin
            rejected++;
            rejected_port[line.port]++;
          end
        end else begin
          if (pins.rsp_accept[0] !== 1'b1) fail($sformatf("valid CONFIG operation %0d on window %0d (tag %h) rejected", line.packet.operation, window, line.tag[15:0]));
          if (!result.ok) fail($sformatf("window %0d: credit model out of states at CONFIG tag %h", window, line.tag[15:0]));
          accepted++;
          if (line.packet.operation inside {OP_READ_CONTEXT, OP_READ_CREDIT}) expect_reply(c, line, model.replies);
        end
      end
    endfunction

    // ------------------------------------------------------------------
    // Push ports and scoreboard

    function string compare_line(int id, int port, logic [59:0] cmd, logic [7:0][71:0] words, int unsigned first_cycle);
      line_t line;
      logic [7:0] specified;
      line_data_t data;
      bit poisoned;
      int code;
      line = lines[id];
      code = int'(cmd[3:0]);
      if (int'(cmd[11:4]) != line.target) return $sformatf("target %0d, expected %0d", cmd[11:4], line.target);
      if (line.kind == KIND_REPLY) begin
        if (code != CODE_WRITE) return $sformatf("reply code %0d", code);
        if (!(words[0][63:0] inside {reply_values[id]})) return $sformatf("reply word 0 %h is none of the %0d values the model allows (first %h)", words[0][63:0], reply_values[id].size(), reply_values[id].size() > 0 ? reply_values[id][0] : 64'h0);
        for (int k = 1; k < 8; k++) if (words[k][63:0] != '0) return $sformatf("reply word %0d is %h, not 0", k, words[k][63:0]);
        for (int k = 0; k < 8; k++) if (words[k][71:64] != secded_check(words[k][63:0])) return $sformatf("reply word %0d check bits %h, expected %h", k, words[k][71:64], secded_check(words[k][63:0]));
        return "";
      end
      if (!line.broken && !(line.has_second && line.second_cycle < first_cycle)) return "pushed before its second beat arrived";
      data = line.data;
      specified = ~line.entry_bad;
      poisoned = line.broken || line.entry_bad != '0;
      if (line.broken && !line.has_second) specified[7:4] = '0;
      if (line.mask != '0) begin
        logic [63:0] word;
        ecc_e result;
        word = data[0];
        result = secded_syndrome(line.mask, word);
        data[0] = word;
        if (result == ECC_UNCORRECTABLE) begin
          poisoned = 1;
          specified[0] = 1'b0;
        end
      end
      if (code != (poisoned ? CODE_POISONED : CODE_WRITE)) return $sformatf("code %0d, expected %0d", code, poisoned ? CODE_POISONED : CODE_WRITE);
      for (int k = 0; k < 8; k++) begin
        if (!specified[k]) continue;
        if (words[k][63:0] != data[k]) return $sformatf("word %0d is %h, expected %h", k, words[k][63:0], data[k]);
        if (words[k][71:64] != secded_check(data[k])) return $sformatf("word %0d check bits %h, expected %h", k, words[k][71:64], secded_check(data[k]));
      end
      return "";
    endfunction

    function void take_push(int port, logic [59:0] cmd, logic [7:0][71:0] words, int unsigned first_cycle, int unsigned c);
      logic [47:0] address;
      int match;
      string first_reason;
      address = cmd[59:12];
      if (int'(address[0]) != port) fail($sformatf("line address %h pushed on port %0d", address, port));
      if (!expected.exists(address)) begin
        fail($sformatf("push %0d: line address %h not expected (code %0d target %0d)", port, address, cmd[3:0], cmd[11:4]));
        return;
      end
      match = -1;
      first_reason = "";
      for (int i = 0; i < expected[address].size(); i++) begin
        string reason;
        reason = compare_line(expected[address][i], port, cmd, words, first_cycle);
        if (reason == "") begin
          match = i;
          break;
        end
        if (first_reason == "") first_reason = reason;
      end
      if (match < 0) begin
        fail($sformatf("push %0d: line address %h: %s", port, address, first_reason));
        match = 0;
      end
      begin
        int id;
        line_t line;
        id = expected[address][match];
        expected[address].delete(match);
        if (expected[address].size() == 0) expected.delete(address);
        line = lines[id];
        pushed++;
        pushed_port[port]++;
        if (line.kind == KIND_REPLY) begin
          replies++;
          replies_unstarted--;
          last_reply_start = first_cycle;
          reply_seen[address] = words[0][63:0];
          if (reply_explicit.exists(address)) begin
            if (words[0][63:0] != reply_explicit[address]) fail($sformatf("reply to %h is %h, the test expects %h", address, words[0][63:0], reply_explicit[address]));
            reply_explicit.delete(address);
          end
        end else begin
          held[line.port]--;
          if (line.mask != '0) begin
            logic [63:0] word;
            ecc_e result;
            word = line.data[0];
            result = secded_syndrome(line.mask, word);
            if (result == ECC_CORRECTED) model.count_event(STATUS_CORRECTED_STAGING + line.port, c);
            if (result == ECC_UNCORRECTABLE) model.count_event(STATUS_UNCORRECTABLE_STAGING + line.port, c);
          end
          if (consumer_on[line.window]) consumer_queue.push_back('{window: line.window, due: c + random.between(consumer_delay_min, consumer_delay_max)});
        end
        lines.delete(id);
        reply_values.delete(id);
      end
    endfunction

    function void observe_pushes(int unsigned c);
      for (int p = 0; p < 2; p++) begin
        if (pins.push_valid[p] === 1'b1 && pins.push_first[p] === 1'b1) begin
          if (push_open[p]) fail($sformatf("push %0d: first beat in the cycle where a second beat was due", p));
          if (8 - int'(push_started[p]) + int'(push_credits[p]) < 1) fail($sformatf("push %0d: line started without a fabric credit (%0d started, %0d credits)", p, push_started[p], push_credits[p]));
          push_started[p]++;
          push_open[p] = 1;
          push_open_cmd[p] = pins.push_cmd[p];
          push_open_data[p] = pins.push_data[p];
          push_open_cycle[p] = c;
          fabric_due[p].push_back(c + random.between(fabric_delay_min, fabric_delay_max));
        end else if (pins.push_valid[p] === 1'b1) begin
          if (!push_open[p]) fail($sformatf("push %0d: second beat without a first beat", p));
          if (pins.push_cmd[p] !== '0) fail($sformatf("push %0d: command %h on a second beat", p, pins.push_cmd[p]));
          if (push_open[p]) take_push(p, push_open_cmd[p], {pins.push_data[p], push_open_data[p]}, push_open_cycle[p], c);
          push_open[p] = 0;
        end else begin
          if (pins.push_valid[p] !== 1'b0 && reset_age > 2) fail($sformatf("push%0d_valid is %b", p, pins.push_valid[p]));
          if (push_open[p]) fail($sformatf("push %0d: no second beat in the cycle after the first", p));
          if (pins.push_cmd[p] !== '0 && reset_age > 2) fail($sformatf("push %0d: command %h on an idle cycle", p, pins.push_cmd[p]));
          push_open[p] = 0;
        end
        if (pins.rsp_valid[p] !== 1'b0 && pins.rsp_valid[p] !== 1'b1) fail($sformatf("rsp%0d_valid is %b", p, pins.rsp_valid[p]));
      end
    endfunction

    // ------------------------------------------------------------------
    // Stimulus helpers

    function line_data_t random_data();
      line_data_t data;
      for (int k = 0; k < 8; k++) data[k] = random.next();
      return data;
    endfunction

    task tick(int n = 1);
      repeat (n) @(negedge pins.clk);
    endtask

    function int take_tag(int port);
      int tag;
      tag = next_tag[port];
      next_tag[port] = (next_tag[port] + 1) & 16'hffff;
      return tag;
    endfunction

    task send_words(int port, logic [47:0] header, line_words_t words, int gap = 0, int beat_gap = 0, int unsigned not_before = 0);
      beat_t beat;
      first_beats_sent++;
      beat.first = 1;
      beat.header = header;
      beat.data = words[3:0];
      beat.gap = gap;
      beat.not_before = not_before;
      beats[port].push_back(beat);
      beat.first = 0;
      beat.data = words[7:4];
      beat.gap = beat_gap;
      beat.not_before = 0;
      beats[port].push_back(beat);
    endtask

    task send_beat(int port, bit first, logic [47:0] header, logic [287:0] data, int gap = 0, int unsigned not_before = 0);
      beat_t beat;
      first_beats_sent += int'(first);
      beat.first = first;
      beat.header = header;
      beat.data = data;
      beat.gap = gap;
      beat.not_before = not_before;
      beats[port].push_back(beat);
    endtask

    task paste(int port, int window, int gap = 0, int beat_gap = 0, int unsigned not_before = 0);
      send_words(port, make_header(OPCODE_PASTE, window, take_tag(port)), encode_line(random_data()), gap, beat_gap, not_before);
    endtask

    task send_config(config_t packet, int gap = 0, int beat_gap = 0, int unsigned not_before = 0);
      send_words(0, make_header(OPCODE_CONFIG, packet.window, take_tag(0)), encode_line(config_words(packet)), gap, beat_gap, not_before);
    endtask

    function config_t context_packet(int window, logic [41:0] base, int size, int target, int mode);
      config_t packet;
      packet = '{default: 0};
      packet.operation = OP_WRITE_CONTEXT;
      packet.window = window;
      packet.base = base;
      packet.size = size;
      packet.target = target;
      packet.mode = mode;
      return packet;
    endfunction

    function config_t credit_packet(int window, int count, int tail = 0);
      config_t packet;
      packet = '{default: 0};
      packet.operation = OP_WRITE_CREDIT;
      packet.window = window;
      packet.count = count;
      packet.tail = tail;
      return packet;
    endfunction

    // Reply lines go to their own pages, on alternate push ports unless a
    // run fixes the port
    logic [47:0] reply_next = 48'hf00_0000_0000;
    int reply_port = -1;

    function config_t read_packet(int operation, int window, int counter = 0);
      config_t packet;
      packet = '{default: 0};
      packet.operation = operation;
      packet.window = window;
      packet.counter = counter;
      packet.reply_address = reply_next;
      if (reply_port >= 0) packet.reply_address[0] = reply_port[0];
      packet.reply_target = 8'hee;
      reply_next += (reply_port >= 0) ? 2 : 1;
      return packet;
    endfunction

    task configure(int window, logic [41:0] base, int size, int target, int mode = MODE_OPEN, int count = -1, int tail = 0);
      send_config(context_packet(window, base, size, target, mode));
      send_config(credit_packet(window, count < 0 ? fifo_lines(size) : count, tail));
    endtask

    task wait_responses(int limit = 400);
      int waited;
      waited = 0;
      while ((beats[0].size() > 0 || beats[1].size() > 0 || pending[0].size() > 0 || pending[1].size() > 0) && waited < limit) begin
        tick();
        waited++;
      end
      if (waited >= limit) fail($sformatf("headers still unanswered after %0d cycles (%0d and %0d waiting, %0d and %0d beats queued)", limit, pending[0].size(), pending[1].size(), beats[0].size(), beats[1].size()));
    endtask

    // Accepted lines of one ingress port that wait for one push port
    function int waiting(int ingress, int push);
      int n;
      n = 0;
      foreach (expected[a]) begin
        for (int i = 0; i < expected[a].size(); i++) begin
          if (lines[expected[a][i]].kind == KIND_PASTE && lines[expected[a][i]].port == ingress && int'(a[0]) == push) n++;
        end
      end
      return n;
    endfunction

    // Tags and first-beat cycles of such lines, for reports
    function string waiting_lines(int ingress, int push);
      string text;
      text = "";
      foreach (expected[a]) begin
        for (int i = 0; i < expected[a].size(); i++) begin
          line_t line;
          line = lines[expected[a][i]];
          if (line.kind == KIND_PASTE && line.port == ingress && int'(a[0]) == push)
            text = {text, $sformatf(" tag %h (window %0d, address %h, first beat in cycle %0d)", line.tag[15:0], line.window, a, line.first_cycle)};
        end
      end
      return text;
    endfunction

    function int outstanding();
      int n;
      n = 0;
      foreach (expected[a]) n += expected[a].size();
      return n;
    endfunction

    // Wait until every header is answered and every accepted line pushed
    task wait_idle(int limit = 2000);
      int waited;
      waited = 0;
      while ((beats[0].size() > 0 || beats[1].size() > 0 || pending[0].size() > 0 || pending[1].size() > 0 || outstanding() > 0
              || return_queue[0].size() > 0 || return_queue[1].size() > 0 || consumer_queue.size() > 0) && waited < limit) begin
        tick();
        waited++;
      end
      if (waited >= limit) fail($sformatf("not idle after %0d cycles: %0d/%0d headers waiting, %0d lines not pushed", limit, pending[0].size(), pending[1].size(), outstanding()));
      tick(4);
    endtask

    // Read a value back and wait for the reply line
    task read_back(int operation, int window, int counter, output logic [63:0] value, input logic [63:0] expect_value = '1, input bit check = 0);
      config_t packet;
      int waited;
      packet = read_packet(operation, window, counter);
      if (check) reply_explicit[packet.reply_address] = expect_value;
      send_config(packet);
      waited = 0;
      while (!reply_seen.exists(packet.reply_address) && waited < 600) begin
        tick();
        waited++;
      end
      if (!reply_seen.exists(packet.reply_address)) begin
        fail($sformatf("no reply to read operation %0d of window %0d", operation, window));
        value = '0;
      end else begin
        value = reply_seen[packet.reply_address];
      end
    endtask

    task expect_credit(int window, int count, int tail, int size);
      logic [63:0] value;
      logic [63:0] want;
      want = '0;
      want[16:0] = count[16:0];
      want[32:17] = tail[15:0];
      want[36:33] = size[3:0];
      read_back(OP_READ_CREDIT, window, 0, value, want, 1);
      $display("[%0d] window %0d credits: count %0d tail %0d size %0d", cycle, window, value[16:0], value[32:17], value[36:33]);
    endtask

    task expect_status(int counter, int count);
      logic [63:0] value;
      read_back(OP_READ_STATUS, 0, counter, value, 64'(count), 1);
      $display("[%0d] status counter %0d: %0d", cycle, counter, value[15:0]);
    endtask

    task return_at(int port, int window, int count, int unsigned at);
      return_queue[port].push_back('{window: window, count: count, at: at});
    endtask

    function void check_equal(string what, int seen, int want);
      if (seen != want) fail($sformatf("%s: %0d, expected %0d", what, seen, want));
    endfunction

    task phase(string name);
      $display("[%0d] phase: %s", cycle, name);
    endtask

    // Apply reset from the middle of this cycle, so the edge that ends it is
    // the first to sample it
    task reset_now(int length);
      pins.rst_n = 1'b0;
      tick(length);
    endtask

    task release_reset();
      pins.rst_n = 1'b1;
    endtask

    task wait_ready(int limit = 400);
      int waited;
      waited = 0;
      while (!(ready_risen[0] && ready_risen[1] && !quiet) && waited < limit) begin
        tick();
        waited++;
      end
      if (waited >= limit) fail("ready never rose after reset");
      tick(2);
    endtask

    task start_run();
      tick(3);
      release_reset();
      wait_ready();
    endtask

    function new(virtual cps_pins pins, string test_name, int seed);
      this.pins = pins;
      this.test_name = test_name;
      this.seed = seed;
      cycle = 0;
      cycle_limit = 12000;
      errors = 0;
      finished = 0;
      trace = $test$plusargs("trace");
      random = new(seed);
      model = new();
      for (int p = 0; p < 2; p++) begin
        drive_ing_valid[p] = 1'b0;
        drive_ing_first[p] = 1'b0;
        drive_ing_hdr[p] = '0;
        drive_ing_data[p] = '0;
        drive_crd_valid[p] = 1'b0;
        drive_crd_window[p] = '0;
        drive_crd_count[p] = '0;
        drive_push_credit[p] = 1'b0;
        last_beat[p] = 0;
        fabric_hold[p] = 1'b0;
        next_tag[p] = 0;
        pushed_port[p] = 0;
        accepted_port[p] = 0;
        rejected_port[p] = 0;
      end
      for (int w = 0; w < WINDOWS; w++) consumer_on[w] = 1'b0;
      first_beats_sent = 0;
      first_beats_dropped = 0;
      clear_bench_state();
    endfunction

    // One clock edge: take in the cycle that ends, choose the next inputs
    function void step();
      observe(cycle);
      drive(cycle + 1);
      cycle++;
      if (cycle > cycle_limit) begin
        fail($sformatf("watchdog: run %s passed %0d cycles", test_name, cycle_limit));
        finished = 1;
        $display("BENCH FAIL");
        $finish;
      end
    endfunction

    // Every first beat the drivers offered was taken as a header, unless a
    // reset dropped it before it transferred
    function void check_headers();
      if (headers + first_beats_dropped != first_beats_sent) fail($sformatf("%0d first beats sent, %0d taken as headers and %0d dropped by reset", first_beats_sent, headers, first_beats_dropped));
    endfunction

    function void summary();
      $display("summary: cycles %0d headers %0d accepted %0d rejected %0d pushed %0d (%0d, %0d) replies %0d returns %0d ignored %0d contended %0d meetings %0d merges %0d resets %0d credit states %0d",
               cycle, headers, accepted, rejected, pushed, pushed_port[0], pushed_port[1], replies, returns_applied, returns_ignored, contended, meetings, merges, resets, uncertain);
      $display("FIGURE cycles %0d", cycle);
    endfunction
  endclass

endpackage
