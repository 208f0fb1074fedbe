// Datapath unit bench

`timescale 1ns/1ps

module tb_datapath;

  // Clock and pins
  logic         clk = 1'b0;
  logic         rst_n;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
  logic         ing_valid [2];
  logic         ing_first [2];
  logic         ing_ready [2];
  logic [47:0]  ing_hdr [2];
  logic [287:0] ing_data [2];
  logic         push_valid [2];
  logic         push_first [2];
  logic [59:0]  push_cmd [2];
  logic [287:0] push_data [2];
  logic         push_credit [2];
  logic         rsp_valid [2];
  logic         rsp_accept [2];
  logic [15:0]  rsp_tag [2];
  logic         crd_valid [2];
  logic [7:0]   crd_window [2];
  logic [16:0]  crd_count [2];

  always #0.444 clk = !clk;

  cps_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .ing0_valid   (ing_valid[0]),
    .ing0_first   (ing_first[0]),
    .ing0_ready   (ing_ready[0]),
    .ing0_hdr     (ing_hdr[0]),
    .ing0_data    (ing_data[0]),
    .push0_valid  (push_valid[0]),
    .push0_first  (push_first[0]),
    .push0_cmd    (push_cmd[0]),
    .push0_data   (push_data[0]),
    .push0_credit (push_credit[0]),
    .rsp0_valid   (rsp_valid[0]),
    .rsp0_accept  (rsp_accept[0]),
    .rsp0_tag     (rsp_tag[0]),
    .rsp1_valid   (rsp_valid[1]),
    .rsp1_accept  (rsp_accept[1]),
    .rsp1_tag     (rsp_tag[1]),
    .crd0_valid   (crd_valid[0]),
    .crd0_window  (crd_window[0]),
    .crd0_count   (crd_count[0]),
    .crd1_valid   (crd_valid[1]),
    .crd1_window  (crd_window[1]),
    .crd1_count   (crd_count[1]),
    .push1_valid  (push_valid[1]),
    .push1_first  (push_first[1]),
    .push1_cmd    (push_cmd[1]),
    .push1_data   (push_data[1]),
    .push1_credit (push_credit[1]),
    .ing1_valid   (ing_valid[1]),
    .ing1_first   (ing_first[1]),
    .ing1_ready   (ing_ready[1]),
    .ing1_hdr     (ing_hdr[1]),
    .ing1_data    (ing_data[1])
  );

  int errors = 0;
  longint cycle = 0;
  string test;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // SEC-DED code as the specification defines it, independent of the RTL
  function automatic logic [7:0] column(input int i);
    int seen = 0;
    int weight = i < 56 ? 3 : 5;
    int skip = i < 56 ? i : i - 56;
    for (int v = 0; v < 256; v++) begin
      if ($countones(v) == weight) begin
        if (seen == skip) return 8'(v);
        seen++;
      end
    end
    return 8'h00;
  endfunction

  logic [7:0] columns [64];
  initial for (int i = 0; i < 64; i++) columns[i] = column(i);

  function automatic logic [7:0] encode(input logic [63:0] d);
    logic [7:0] c = 8'h00;
    for (int i = 0; i < 64; i++) if (d[i]) c ^= columns[i];
    return c;
  endfunction

  function automatic logic [71:0] codeword(input logic [63:0] d);
    return {encode(d), d};
  endfunction

  // Lines and their expected fate
  typedef struct {
    int          port;
    logic [15:0] tag;
    logic [7:0]  window;
    logic [3:0]  opcode;
    logic [63:0] words [8];
    logic [71:0] sent [8];
    logic        poisoned;
    logic        broken;
    logic        drop_second;
    int          gap;
    logic        bad_word [8];
  } line_t;

  line_t lines [int];
  int next_tag = 1;

  // Beats queued per ingress port
  typedef struct {
    logic         first;
    logic [47:0]  hdr;
    logic [287:0] data;
    int           idle;
  } beat_t;

  beat_t beats [2][$];
  int    waiting [2] = '{0, 0};

  // Drive each ingress port from its queue; a beat is gone once ready saw it
  for (genvar p = 0; p < 2; p++) begin : g_drive
    always @(posedge clk) begin
      if (ing_valid[p] && ing_ready[p]) begin
        void'(beats[p].pop_front());
        waiting[p] <= 0;
      end
    end
    always @(negedge clk) begin
      if (beats[p].size() > 0 && waiting[p] >= beats[p][0].idle) begin
        ing_valid[p] <= 1'b1;
        ing_first[p] <= beats[p][0].first;
        ing_hdr[p] <= beats[p][0].hdr;
        ing_data[p] <= beats[p][0].data;
      end else begin
        ing_valid[p] <= 1'b0;
        ing_first[p] <= $urandom;
        ing_hdr[p] <= {$urandom, $urandom};
        ing_data[p] <= {9{$urandom}};
        if (beats[p].size() > 0) waiting[p] <= waiting[p] + 1;
      end
    end
  end

  function automatic logic [287:0] beat_of(input logic [71:0] w [8], input int b);
    return {w[4*b+3], w[4*b+2], w[4*b+1], w[4*b]};
  endfunction

  // Queue one line; errors are flips of given bit positions per word
  task automatic send_line(input int port, input logic [3:0] opcode, input logic [7:0] window,
                           input logic [63:0] words [8], input int flips [8][2], input int gap,
                           input int idle_first, input logic broken, input logic drop_second,
                           output logic [15:0] tag);
    line_t l;
    beat_t b;
    tag = 16'(next_tag++);
    l.port = port;
    l.tag = tag;
    l.window = window;
    l.opcode = opcode;
    l.poisoned = broken;
    l.broken = broken;
    l.drop_second = drop_second;
    l.gap = gap;
    for (int k = 0; k < 8; k++) begin
      l.words[k] = words[k];
      l.sent[k] = codeword(words[k]);
      for (int f = 0; f < 2; f++) if (flips[k][f] >= 0) l.sent[k][flips[k][f]] ^= 1'b1;
      l.bad_word[k] = flips[k][0] >= 0 && flips[k][1] >= 0;
      if (l.bad_word[k] && !(broken && k >= 4)) l.poisoned = 1'b1;
    end
    lines[tag] = l;
    b.first = 1'b1;
    b.hdr = {$urandom, 20'h0, tag, window, opcode};
    b.hdr[47:28] = 20'($urandom);
    b.data = beat_of(l.sent, 0);
    b.idle = idle_first;
    beats[port].push_back(b);
    if (!broken) begin
      b.first = 1'b0;
      b.hdr = {$urandom, $urandom};
      b.data = beat_of(l.sent, 1);
      b.idle = gap;
      beats[port].push_back(b);
    end
  endtask

  int no_flips [8][2] = '{default: '{-1, -1}};

  function automatic void random_words(output logic [63:0] w [8]);
    for (int k = 0; k < 8; k++) w[k] = {$urandom, $urandom};
  endfunction

  task automatic paste(input int port, input logic [7:0] window, input int gap, input int idle_first,
                       output logic [15:0] tag);
    logic [63:0] w [8];
    random_words(w);
    send_line(port, 4'd1, window, w, no_flips, gap, idle_first, 1'b0, 1'b0, tag);
  endtask

  // Window contexts as configured
  logic [41:0] base [256];
  logic [7:0]  target [256];
  logic [3:0]  size [256];
  logic [47:0] reply_base = 48'h0000_7fff_0000;
  int          reply_count = 0;

  // Configuration packet on ingress 0
  task automatic send_config(input logic [3:0] op, input logic [7:0] window, input logic [63:0] w1,
                             input logic [63:0] w2, input logic [7:0] counter, input logic [15:0] masks,
                             input logic [47:0] reply_address, output logic [15:0] tag);
    logic [63:0] w [8];
    w[0] = {44'h0, counter, window, op};
    w[1] = w1;
    w[2] = w2;
    w[3] = {8'h00, 8'h5a, reply_address};
    w[4] = {48'h0, masks};
    w[5] = '0;
    w[6] = '0;
    w[7] = '0;
    send_line(0, 4'd2, 8'hee, w, no_flips, 0, 0, 1'b0, 1'b0, tag);
  endtask

  task automatic write_context(input logic [7:0] window, input logic [41:0] page, input logic [7:0] tgt,
                               input logic [3:0] sz, input logic [1:0] mode);
    logic [15:0] tag;
    send_config(4'd1, window, {8'h0, mode, tgt, sz, page}, '0, 8'h0, 16'h0, 48'h0, tag);
    base[window] = page;
    target[window] = tgt;
    size[window] = sz;
  endtask

  task automatic write_credit(input logic [7:0] window, input logic [16:0] count, input logic [15:0] tail);
    logic [15:0] tag;
    send_config(4'd3, window, '0, {31'h0, tail, count}, 8'h0, 16'h0, 48'h0, tag);
  endtask

  // Expected replies by address
  logic [63:0] reply_expected [logic [47:0]];
  logic        reply_check_value [logic [47:0]];

  task automatic read_status(input logic [7:0] counter, output logic [47:0] address);
    logic [15:0] tag;
    address = reply_base + 48'(reply_count++);
    send_config(4'd5, 8'h00, '0, '0, counter, 16'h0, address, tag);
    reply_expected[address] = '0;
    reply_check_value[address] = 1'b0;
  endtask

  // Responses: record the index the engine gave, from its decision
  int          expected_lines = 0;
  int          responses [2] = '{0, 0};
  logic [15:0] last_tag [2] = '{0, 0};
  int          pushed_lines = 0;

  for (genvar p = 0; p < 2; p++) begin : g_response
    always @(posedge clk) begin
      if (rsp_valid[p]) begin
        responses[p]++;
        if (!lines.exists(rsp_tag[p])) begin
          fail($sformatf("port %0d response with unknown tag %0d", p, rsp_tag[p]));
        end else begin
          if (lines[rsp_tag[p]].port != p) fail("response on the wrong port");
          if (rsp_tag[p] <= last_tag[p]) fail($sformatf("port %0d response out of order", p));
          last_tag[p] <= rsp_tag[p];
          if (rsp_accept[p] && lines[rsp_tag[p]].opcode == 4'd1) begin
            logic [47:0] a;
            a = {base[lines[rsp_tag[p]].window], 6'h0} + 48'(dut.dec_index[p]);
            if (expected.exists(a)) fail("two lines outstanding at one address");
            expected[a] = rsp_tag[p];
            expected_lines++;
          end
        end
      end
    end
  end

  int expected [logic [47:0]];

  // Fabric: check each line and return its credit a few cycles later
  int credit_delay = 3;
  int credit_hold = 0;
  int credit_due [2][$];
  int push_count [2] = '{0, 0};
  int in_line [2] = '{0, 0};
  logic [59:0] line_cmd [2];
  logic [287:0] line_first [2];
  int outstanding [2] = '{0, 0};
  int consumer_delay = 4;
  typedef struct { longint due; logic [7:0] window; } give_t;
  give_t returns [$];

  task automatic check_line(input int p, input logic [59:0] cmd, input logic [287:0] b0, input logic [287:0] b1);
    logic [47:0] address;
    logic [71:0] w [8];
    address = cmd[59:12];
    for (int k = 0; k < 4; k++) begin
      w[k] = b0[72*k +: 72];
      w[k+4] = b1[72*k +: 72];
    end
    for (int k = 0; k < 8; k++) begin
      if (w[k][71:64] !== encode(w[k][63:0])) fail($sformatf("push %0d word %0d check bits are not fresh", p, k));
    end
    if (address[0] !== 1'(p)) fail($sformatf("line address %h on push port %0d", address, p));
    if (reply_expected.exists(address)) begin
      $display("reply at %h: %0d", address, w[0][63:0]);
      if (cmd[3:0] != 4'd1 || cmd[11:4] != 8'h5a) fail($sformatf("reply command %h", cmd));
      if (reply_check_value[address] && w[0][63:0] !== reply_expected[address])
        fail($sformatf("reply %h: value %h, expected %h", address, w[0][63:0], reply_expected[address]));
      if (!reply_check_value[address]) reply_expected[address] = w[0][63:0];
      for (int k = 1; k < 8; k++) if (w[k] !== 72'h0) fail("reply word not zero");
      reply_check_value[address] = 1'b1;
      replies_seen[address] = 1;
      return;
    end
    if (!expected.exists(address)) begin
      fail($sformatf("push %0d of unexpected address %h", p, address));
      return;
    end
    begin
      line_t l;
      l = lines[expected[address]];
      expected.delete(address);
      pushed_lines++;
      if (cmd[11:4] !== target[l.window]) fail("wrong target");
      if (cmd[3:0] !== (l.poisoned ? 4'd2 : 4'd1))
        fail($sformatf("tag %0d pushed with code %0d, poisoned %0d", l.tag, cmd[3:0], l.poisoned));
      for (int k = 0; k < 8; k++) begin
        if (l.bad_word[k] || (l.broken && k >= 4) || (mangled.exists(l.tag) && k == 0)) continue;
        if (w[k][63:0] !== l.words[k])
          fail($sformatf("tag %0d word %0d: %h, expected %h", l.tag, k, w[k][63:0], l.words[k]));
      end
      returns.push_back('{cycle + consumer_delay, l.window});
    end
  endtask

  int replies_seen [logic [47:0]];
  int mangled [int];

  for (genvar p = 0; p < 2; p++) begin : g_fabric
    always @(posedge clk) begin
      int delta;
      if (rst_n !== 1'b1) begin
        in_line[p] <= 0;
        outstanding[p] <= 0;
        credit_due[p].delete();
      end else begin
        delta = (push_credit[p] === 1'b1) ? -1 : 0;
        if (in_line[p] == 1) begin
          if (!push_valid[p] || push_first[p]) fail($sformatf("push %0d second beat missing", p));
          if (push_cmd[p] !== 60'h0) fail("command not zero on a second beat");
          check_line(p, line_cmd[p], line_first[p], push_data[p]);
          credit_due[p].push_back(int'(cycle) + credit_delay);
          in_line[p] <= 0;
        end else if (push_valid[p]) begin
          if (!push_first[p]) fail($sformatf("push %0d second beat without first", p));
          line_cmd[p] <= push_cmd[p];
          line_first[p] <= push_data[p];
          in_line[p] <= 1;
          push_count[p]++;
          delta += 1;
        end else begin
          if (push_cmd[p] !== 60'h0) fail("command not zero while idle");
        end
        if (outstanding[p] + delta > 8) fail($sformatf("push %0d over its fabric credits", p));
        outstanding[p] <= outstanding[p] + delta;
      end
    end
    always @(negedge clk) begin
      if (credit_hold == 0 && credit_due[p].size() > 0 && credit_due[p][0] <= cycle) begin
        push_credit[p] <= 1'b1;
        void'(credit_due[p].pop_front());
      end else begin
        push_credit[p] <= 1'b0;
      end
    end
  end

  // Consumer: return one credit for each line pushed, on alternate ports
  logic return_enable = 1'b1;
  always @(negedge clk) begin
    crd_valid[0] <= 1'b0;
    crd_valid[1] <= 1'b0;
    crd_window[0] <= $urandom;
    crd_window[1] <= $urandom;
    crd_count[0] <= $urandom;
    crd_count[1] <= $urandom;
    for (int p = 0; p < 2; p++) begin
      if (return_enable && returns.size() > 0 && returns[0].due <= cycle) begin
        crd_valid[p] <= 1'b1;
        crd_window[p] <= returns[0].window;
        crd_count[p] <= 17'd1;
        void'(returns.pop_front());
      end
    end
  end

  // Status counters as the bench expects them
  int status_expected [12] = '{default: 0};

  task automatic reset_block(input int low_cycles);
    rst_n <= 1'b0;
    repeat (low_cycles) @(posedge clk);
    @(negedge clk);
    rst_n <= 1'b1;
  endtask

  task automatic wait_ready();
    int waited = 0;
    while (ing_ready[0] !== 1'b1 || ing_ready[1] !== 1'b1) begin
      @(posedge clk);
      waited++;
      if (waited > 300) begin
        fail("ready did not rise within 300 cycles");
        return;
      end
    end
    $display("ready after %0d cycles", waited);
  endtask

  task automatic drain(input int limit);
    int c = 0;
    while ((beats[0].size() > 0 || beats[1].size() > 0 || expected.size() > 0) && c < limit) begin
      @(posedge clk);
      c++;
    end
    repeat (40) @(posedge clk);
    if (beats[0].size() > 0 || beats[1].size() > 0) fail("beats left unsent");
    if (expected.size() > 0) fail($sformatf("%0d accepted lines never pushed", expected.size()));
  endtask

  task automatic setup_windows(input logic [7:0] first_window, input int count, input logic [3:0] sz);
    for (int k = 0; k < count; k++) begin
      logic [7:0] w;
      w = first_window + 8'(k);
      write_context(w, 42'h100 * (w + 1) + 42'h3_0000_0000, 8'h10 + w, sz, 2'd3);
      write_credit(w, 17'd64 << sz, 16'h0);
    end
  endtask

  // Full rate on both ports, one cycle apart
  task automatic run_rate();
    logic [15:0] tag;
    int lines_each = 400;
    setup_windows(8'd10, 2, 4'd2);
    drain(2000);
    for (int n = 0; n < lines_each; n++) begin
      paste(0, 8'd10, 0, 0, tag);
      paste(1, 8'd11, 0, (n == 0) ? 1 : 0, tag);
    end
    begin
      int window_lines;
      int window_cycles;
      int ready_low;
      ready_low = 0;
      window_lines = 0;
      window_cycles = 0;
      wait (push_count[0] + push_count[1] >= 100);
      repeat (400) begin
        @(posedge clk);
        window_cycles++;
        for (int p = 0; p < 2; p++) if (push_valid[p] === 1'b1 && push_first[p] === 1'b1) window_lines++;
        if (ing_ready[0] !== 1'b1 || ing_ready[1] !== 1'b1) ready_low++;
      end
      $display("lines in window %0d over %0d cycles", window_lines, window_cycles);
      $display("FIGURE line_rate_pct %0d", (100 * window_lines) / window_cycles);
      if (window_lines < window_cycles) fail("push rate below one line per cycle");
      if (ready_low != 0) fail($sformatf("ready low in %0d cycles at full rate", ready_low));
    end
    drain(5000);
    $display("pushed %0d lines, %0d on port 0 and %0d on port 1", pushed_lines, push_count[0], push_count[1]);
  endtask

  // Framing: dropped second beats, broken lines and late second beats
  task automatic run_framing();
    logic [15:0] tag;
    logic [15:0] open_tag [2] = '{0, 0};
    logic [63:0] w [8];
    logic [47:0] a [2];
    setup_windows(8'd20, 2, 4'd0);
    drain(2000);
    for (int n = 0; n < 60; n++) begin
      for (int p = 0; p < 2; p++) begin
        int kind;
        kind = $urandom_range(0, 5);
        if (kind == 1 && open_tag[p] != 0) kind = 2;
        random_words(w);
        if (kind != 1 && open_tag[p] != 0) begin
          lines[open_tag[p]].broken = 1'b1;
          lines[open_tag[p]].poisoned = 1'b1;
          status_expected[4 + p]++;
          open_tag[p] = 0;
        end
        case (kind)
          0: begin
            send_line(p, 4'd1, 8'd20 + 8'(p), w, no_flips, 0, $urandom_range(0, 3), 1'b1, 1'b0, tag);
            lines[tag].broken = 1'b0;
            lines[tag].poisoned = 1'b0;
            open_tag[p] = tag;
          end
          1: begin
            beat_t b;
            b.first = 1'b0;
            b.hdr = '0;
            b.data = {9{$urandom}};
            b.idle = $urandom_range(0, 2);
            beats[p].push_back(b);
            status_expected[4 + p]++;
          end
          2: send_line(p, 4'd1, 8'd20 + 8'(p), w, no_flips, $urandom_range(1, 12), 0, 1'b0, 1'b0, tag);
          3: send_line(p, 4'd7, 8'd20 + 8'(p), w, no_flips, $urandom_range(0, 12), 0, 1'b0, 1'b0, tag);
          default: send_line(p, 4'd1, 8'd20 + 8'(p), w, no_flips, 0, 0, 1'b0, 1'b0, tag);
        endcase
      end
    end
    for (int p = 0; p < 2; p++) begin
      if (open_tag[p] != 0) begin
        lines[open_tag[p]].broken = 1'b1;
        lines[open_tag[p]].poisoned = 1'b1;
        status_expected[4 + p]++;
      end
    end
    // the last line on each port must not be left broken
    paste(0, 8'd20, 0, 0, tag);
    paste(1, 8'd21, 0, 0, tag);
    drain(20000);
    read_status(8'd4, a[0]);
    read_status(8'd5, a[1]);
    reply_expected[a[0]] = 64'(status_expected[4]);
    reply_expected[a[1]] = 64'(status_expected[5]);
    reply_check_value[a[0]] = 1'b1;
    reply_check_value[a[1]] = 1'b1;
    drain(2000);
    if (!replies_seen.exists(a[0]) || !replies_seen.exists(a[1])) fail("status reply missing");
    $display("framing errors expected %0d and %0d", status_expected[4], status_expected[5]);
  endtask

  // SEC-DED on entry and in the staging macros
  task automatic run_secded();
    logic [15:0] tag;
    logic [63:0] w [8];
    int flips [8][2];
    logic [47:0] a [12];
    setup_windows(8'd30, 2, 4'd1);
    drain(2000);
    for (int n = 0; n < 80; n++) begin
      for (int p = 0; p < 2; p++) begin
        random_words(w);
        flips = no_flips;
        for (int k = 0; k < 8; k++) begin
          int r;
          r = $urandom_range(0, 19);
          if (r == 0) begin
            flips[k][0] = $urandom_range(0, 71);
            status_expected[p]++;
          end else if (r == 1) begin
            flips[k][0] = $urandom_range(0, 71);
            flips[k][1] = (flips[k][0] + $urandom_range(1, 71)) % 72;
            status_expected[2 + p]++;
          end
        end
        send_line(p, 4'd1, 8'd30 + 8'(p), w, flips, 0, 0, 1'b0, 1'b0, tag);
      end
    end
    drain(20000);
    // one check bit flipped in the macro, then two
    begin
      logic [15:0] t0, t1;
      send_config(4'd6, 8'h0, '0, '0, 8'h0, 16'h0380, 48'h0, tag);
      paste(0, 8'd30, 0, 0, t0);
      paste(1, 8'd31, 0, 12, t1);
      mangled[t0] = 1;
      mangled[t1] = 1;
      lines[t1].poisoned = 1'b1;
      status_expected[8]++;
      status_expected[11]++;
      drain(2000);
    end
    for (int c = 0; c < 12; c++) begin
      if (c >= 4 && c <= 7) continue;
      read_status(8'(c), a[c]);
      reply_expected[a[c]] = 64'(status_expected[c]);
      reply_check_value[a[c]] = 1'b1;
    end
    drain(4000);
    for (int c = 0; c < 12; c++) begin
      if (c >= 4 && c <= 7) continue;
      if (!replies_seen.exists(a[c])) fail($sformatf("status %0d reply missing", c));
    end
  endtask

  // Reset in mid-traffic, then traffic again from the first cycle after reset
  task automatic run_reset();
    logic [15:0] tag;
    setup_windows(8'd40, 2, 4'd2);
    drain(2000);
    for (int n = 0; n < 200; n++) begin
      paste(0, 8'd40, 0, 0, tag);
      paste(1, 8'd41, 0, (n == 0) ? 1 : 0, tag);
    end
    wait (push_count[0] + push_count[1] >= 60);
    while (!(push_valid[0] && push_first[0])) @(posedge clk);
    @(negedge clk);
    rst_n <= 1'b0;
    @(posedge clk);
    #0.1;
    if (ing_ready[0] || ing_ready[1] || push_valid[0] || push_valid[1] || rsp_valid[0] || rsp_valid[1])
      fail("ready or valid still high after the first edge that samples reset");
    repeat (3) @(posedge clk);
    beats[0].delete();
    beats[1].delete();
    expected.delete();
    returns.delete();
    last_tag = '{0, 0};
    @(negedge clk);
    rst_n <= 1'b1;
    // a beat offered in the first cycle after reset waits for ready
    paste(0, 8'd40, 0, 0, tag);
    paste(1, 8'd41, 0, 0, tag);
    for (int k = 0; k < 2; k++) begin
      @(posedge clk);
      #0.1;
      if (ing_ready[0] || ing_ready[1]) fail("ready high right after reset");
    end
    wait_ready();
    // contexts are zero again: configure before the traffic
    setup_windows(8'd40, 2, 4'd2);
    drain(2000);
    for (int n = 0; n < 100; n++) begin
      paste(0, 8'd40, 0, 0, tag);
      paste(1, 8'd41, 0, 0, tag);
    end
    drain(5000);
  endtask

  // Random traffic with engine stalls, idle cycles and fabric stalls
  task automatic run_random();
    logic [15:0] tag;
    setup_windows(8'd50, 4, 4'd0);
    drain(2000);
    for (int n = 0; n < 600; n++) begin
      int p;
      p = $urandom_range(0, 1);
      paste(p, 8'd50 + 8'($urandom_range(0, 3)), $urandom_range(0, 1) * $urandom_range(0, 3),
            $urandom_range(0, 1) * $urandom_range(0, 4), tag);
    end
    fork
      begin
        repeat (30) begin
          repeat ($urandom_range(50, 200)) @(posedge clk);
          credit_hold = 1;
          repeat ($urandom_range(20, 100)) @(posedge clk);
          credit_hold = 0;
        end
      end
    join_none
    drain(60000);
    disable fork;
    credit_hold = 0;
  endtask

  // Read context and read credit replies
  task automatic run_config();
    logic [15:0] tag;
    logic [47:0] a;
    setup_windows(8'd60, 2, 4'd3);
    drain(2000);
    for (int n = 0; n < 10; n++) paste(0, 8'd60, 0, 0, tag);
    drain(2000);
    a = reply_base + 48'(reply_count++);
    send_config(4'd2, 8'd60, '0, '0, 8'h0, 16'h0, a, tag);
    reply_expected[a] = {8'h0, 2'd3, 8'h10 + 8'd60, 4'd3, 42'h100 * 61 + 42'h3_0000_0000};
    reply_check_value[a] = 1'b1;
    drain(2000);
    if (!replies_seen.exists(a)) fail("context reply missing");
    a = reply_base + 48'(reply_count++);
    send_config(4'd4, 8'd60, '0, '0, 8'h0, 16'h0, a, tag);
    reply_expected[a] = '0;
    reply_check_value[a] = 1'b0;
    drain(2000);
    if (!replies_seen.exists(a)) fail("credit reply missing");
    else $display("credit reply %h", reply_expected[a]);
    // a packet with an invalid field is rejected and counted
    send_config(4'd1, 8'd61, {8'h0, 2'd2, 8'h0, 4'd0, 42'h0}, '0, 8'h0, 16'h0, 48'h0, tag);
    send_config(4'd9, 8'd61, '0, '0, 8'h0, 16'h0, 48'h0, tag);
    a = reply_base + 48'(reply_count++);
    read_status(8'd7, a);
    reply_expected[a] = 64'd2;
    reply_check_value[a] = 1'b1;
    drain(2000);
    if (!replies_seen.exists(a)) fail("status reply missing");
  endtask


  // Both ports on one window in the same cycles: each staging serves one push port
  task automatic run_window();
    logic [15:0] tag;
    setup_windows(8'd70, 1, 4'd3);
    drain(2000);
    for (int n = 0; n < 300; n++) begin
      paste(0, 8'd70, 0, 0, tag);
      paste(1, 8'd70, 0, 0, tag);
    end
    begin
      int window_lines;
      window_lines = 0;
      wait (push_count[0] + push_count[1] >= 60);
      repeat (300) begin
        @(posedge clk);
        for (int p = 0; p < 2; p++) if (push_valid[p] === 1'b1 && push_first[p] === 1'b1) window_lines++;
      end
      $display("lines in window %0d over 300 cycles", window_lines);
      if (window_lines < 300) fail("both ports on one window lost rate");
    end
    drain(5000);
  endtask

  // Fabric credits held back until every slot is taken, then released
  task automatic run_full();
    logic [15:0] tag;
    int low_cycles;
    setup_windows(8'd80, 2, 4'd3);
    drain(2000);
    credit_hold = 1;
    for (int n = 0; n < 400; n++) begin
      paste(0, 8'd80, 0, 0, tag);
      paste(1, 8'd81, 0, 0, tag);
    end
    low_cycles = 0;
    repeat (600) begin
      @(posedge clk);
      if (ing_ready[0] !== 1'b1) low_cycles++;
    end
    $display("ready low %0d of 600 cycles with the fabric stopped", low_cycles);
    if (low_cycles < 300) fail("ready did not fall with every slot taken");
    $display("free slots %0d and %0d", dut.g_staging[0].u_staging.free_count_q, dut.g_staging[1].u_staging.free_count_q);
    if (dut.g_staging[0].u_staging.free_count_q != 8'd0) fail("staging 0 did not fill all its slots");
    credit_hold = 0;
    drain(20000);
  endtask

  // A first beat let in for a second beat, with no slot left, waits in the
  // pin flops until a slot frees
  task automatic run_park();
    logic [15:0] tag;
    logic [15:0] open_tag;
    logic [63:0] w [8];
    int parked;
    setup_windows(8'd90, 1, 4'd3);
    drain(2000);
    credit_hold = 1;
    open_tag = 0;
    for (int n = 0; n < 200; n++) begin
      random_words(w);
      if (open_tag != 0) begin
        lines[open_tag].broken = 1'b1;
        lines[open_tag].poisoned = 1'b1;
      end
      send_line(0, 4'd1, 8'd90, w, no_flips, 0, 0, 1'b1, 1'b0, tag);
      lines[tag].broken = 1'b0;
      lines[tag].poisoned = 1'b0;
      open_tag = tag;
    end
    paste(0, 8'd90, 0, 0, tag);
    lines[open_tag].broken = 1'b1;
    lines[open_tag].poisoned = 1'b1;
    parked = 0;
    repeat (600) begin
      @(posedge clk);
      if (dut.u_ingress0.park) parked++;
    end
    $display("a first beat waited %0d cycles in the pin flops", parked);
    if (parked == 0) fail("no first beat had to wait for a slot");
    credit_hold = 0;
    drain(20000);
  endtask

  initial begin
    rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    for (int p = 0; p < 2; p++) begin
      ing_valid[p] = 1'b0;
      push_credit[p] = 1'b0;
      crd_valid[p] = 1'b0;
    end
    if (!$value$plusargs("test=%s", test)) test = "rate";
    $display("test %s", test);
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n <= 1'b1;
    wait_ready();
    case (test)
      "rate": run_rate();
      "framing": run_framing();
      "secded": run_secded();
      "reset": run_reset();
      "random": run_random();
      "config": run_config();
      "window": run_window();
      "full": run_full();
      "park": run_park();
      default: fail("unknown test");
    endcase
    $display("lines pushed %0d, responses %0d and %0d", pushed_lines, responses[0], responses[1]);
    if (errors == 0) $display("TEST PASS");
    else $display("TEST FAIL with %0d errors", errors);
    $finish;
  end

  initial begin
    #2000000;
    $display("TEST FAIL on the watchdog");
    $finish;
  end

endmodule
