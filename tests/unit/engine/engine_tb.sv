// Credit engine unit testbench

`timescale 1ns/1ps

module engine_tb;

  parameter int CREDIT_BANKS = 4;

  localparam int WINDOWS    = 256;
  localparam int RING       = 16;
  localparam int AMOUNT_MAX = 131071;

  localparam logic [1:0] KIND_PASTE  = 2'd0;
  localparam logic [1:0] KIND_CONFIG = 2'd1;
  localparam logic [1:0] KIND_REJECT = 2'd2;

  typedef struct {
    logic [1:0]  kind;
    logic [7:0]  window;
    logic [15:0] tag;
    logic [6:0]  slot;
    logic [2:0]  op;
    logic [3:0]  size;
    logic [1:0]  mode;
    logic [16:0] count;
    logic [15:0] tail;
  } header_t;

  typedef struct {
    bit          valid;
    bit          accept;
    logic [15:0] tag;
    logic [1:0]  kind;
    logic [6:0]  slot;
    logic [7:0]  window;
    bit          check_index;
    logic [15:0] index;
    bit          check_result;
    logic [36:0] result;
  } expect_t;

  typedef struct {
    bit      valid;
    int      window;
    bit      paste0;
    bit      paste1;
    bit      config_op;
    header_t head0;
    int      due;
  } operation_t;

  // Clock at 1.125 GHz
  logic clk = 1'b0;

  always #0.444 clk = ~clk;

  // Engine ports
  logic                    scan_en;
  logic                    rst_n_pin;
  logic                    rst;
  logic                    live;
  logic                    init_busy;
  logic [7:0]              init_index;
  logic                    hdr0_valid;
  logic                    hdr0_pop;
  logic [1:0]              hdr0_kind;
  logic [7:0]              hdr0_window;
  logic [15:0]             hdr0_tag;
  logic [6:0]              hdr0_slot;
  logic                    hdr1_valid;
  logic                    hdr1_pop;
  logic [1:0]              hdr1_kind;
  logic [7:0]              hdr1_window;
  logic [15:0]             hdr1_tag;
  logic [6:0]              hdr1_slot;
  logic [2:0]              cfg_op;
  logic [3:0]              cfg_size;
  logic [1:0]              cfg_mode;
  logic [16:0]             cfg_count;
  logic [15:0]             cfg_tail;
  logic                    crd0_valid;
  logic [7:0]              crd0_window;
  logic [16:0]             crd0_count;
  logic                    crd1_valid;
  logic [7:0]              crd1_window;
  logic [16:0]             crd1_count;
  logic                    rsp0_valid;
  logic                    rsp0_accept;
  logic [15:0]             rsp0_tag;
  logic                    rsp1_valid;
  logic                    rsp1_accept;
  logic [15:0]             rsp1_tag;
  logic                    dec0_valid;
  logic                    dec0_accept;
  logic [1:0]              dec0_kind;
  logic [6:0]              dec0_slot;
  logic [7:0]              dec0_window;
  logic [15:0]             dec0_index;
  logic                    dec1_valid;
  logic                    dec1_accept;
  logic [1:0]              dec1_kind;
  logic [6:0]              dec1_slot;
  logic [7:0]              dec1_window;
  logic [15:0]             dec1_index;
  logic [36:0]             cfg_result;
  logic [CREDIT_BANKS-1:0] clamp_event;

  cps_credit_engine #(
    .CREDIT_BANKS (CREDIT_BANKS)
  ) dut (
    .clk         (clk),
    .scan_en     (scan_en),
    .rst_n_pin   (rst_n_pin),
    .rst         (rst),
    .live        (live),
    .init_busy   (init_busy),
    .init_index  (init_index),
    .hdr0_valid  (hdr0_valid),
    .hdr0_pop    (hdr0_pop),
    .hdr0_kind   (hdr0_kind),
    .hdr0_window (hdr0_window),
    .hdr0_tag    (hdr0_tag),
    .hdr0_slot   (hdr0_slot),
    .hdr1_valid  (hdr1_valid),
    .hdr1_pop    (hdr1_pop),
    .hdr1_kind   (hdr1_kind),
    .hdr1_window (hdr1_window),
    .hdr1_tag    (hdr1_tag),
    .hdr1_slot   (hdr1_slot),
    .cfg_op      (cfg_op),
    .cfg_size    (cfg_size),
    .cfg_mode    (cfg_mode),
    .cfg_count   (cfg_count),
    .cfg_tail    (cfg_tail),
    .crd0_valid  (crd0_valid),
    .crd0_window (crd0_window),
    .crd0_count  (crd0_count),
    .crd1_valid  (crd1_valid),
    .crd1_window (crd1_window),
    .crd1_count  (crd1_count),
    .rsp0_valid  (rsp0_valid),
    .rsp0_accept (rsp0_accept),
    .rsp0_tag    (rsp0_tag),
    .rsp1_valid  (rsp1_valid),
    .rsp1_accept (rsp1_accept),
    .rsp1_tag    (rsp1_tag),
    .dec0_valid  (dec0_valid),
    .dec0_accept (dec0_accept),
    .dec0_kind   (dec0_kind),
    .dec0_slot   (dec0_slot),
    .dec0_window (dec0_window),
    .dec0_index  (dec0_index),
    .dec1_valid  (dec1_valid),
    .dec1_accept (dec1_accept),
    .dec1_kind   (dec1_kind),
    .dec1_slot   (dec1_slot),
    .dec1_window (dec1_window),
    .dec1_index  (dec1_index),
    .cfg_result  (cfg_result),
    .clamp_event (clamp_event)
  );

  // Reset retiming and initialization sweep, as the reset unit drives them
  always_ff @(posedge clk) begin
    rst <= ~rst_n_pin;
    if (!rst_n_pin) begin
      live      <= 1'b0;
      init_busy <= 1'b0;
    end else if (rst) begin
      live       <= 1'b0;
      init_busy  <= 1'b1;
      init_index <= 8'd0;
    end else if (init_busy) begin
      init_index <= init_index + 8'd1;
      if (init_index == 8'd255) begin
        init_busy <= 1'b0;
        live      <= 1'b1;
      end
    end
  end

  // Test state
  string      test_name;
  int         seed;
  int         cycle;
  int         errors;
  int         checked;
  int         accepted;
  int         clamps;
  int         drains;
  int         meetings;
  bit         armed;
  bit         in_reset;
  header_t    queue0[$];
  header_t    queue1[$];
  bit         pop0_seen;
  bit         pop1_seen;
  logic [15:0] next_tag0;
  logic [15:0] next_tag1;

  // Returns planned for this cycle, and those on the pins by cycle
  bit          plan_valid [2];
  logic [7:0]  plan_window [2];
  logic [16:0] plan_count [2];
  bit          pin_valid [2][RING];
  int          pin_window [2][RING];
  int          pin_count [2][RING];

  // Reference model of the rules
  int          model_count [WINDOWS];
  int          model_tail [WINDOWS];
  int          model_size [WINDOWS];
  int          model_mode [WINDOWS];
  int          model_amount [WINDOWS];
  bit          model_turn [CREDIT_BANKS];
  operation_t  chosen [CREDIT_BANKS];
  bit          drain_ready [CREDIT_BANKS];
  int          drain_window [CREDIT_BANKS];
  bit          taken_ready [CREDIT_BANKS];
  int          taken_window [CREDIT_BANKS];
  expect_t     expected [2][RING];
  bit          expected_clamp [RING][CREDIT_BANKS];

  // Replies and decisions seen, by tag
  logic [36:0] reply_of [logic [15:0]];
  bit          accept0_of [logic [15:0]];
  bit          accept1_of [logic [15:0]];

  function automatic int fifo_size(int size);
    return 64 << size;
  endfunction

  function automatic int bank_of(int window);
    return window % CREDIT_BANKS;
  endfunction

  function automatic bit uses_bank0(header_t head);
    if (head.kind == KIND_PASTE) begin
      return 1'b1;
    end
    return head.kind == KIND_CONFIG && (head.op == 3'd1 || head.op == 3'd3 || head.op == 3'd4);
  endfunction

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("engine_tb: cycle %0d: %s", cycle, message);
    end
  endtask

  task automatic clear_model();
    for (int window = 0; window < WINDOWS; window++) begin
      model_count[window]  = 0;
      model_tail[window]   = 0;
      model_size[window]   = 0;
      model_mode[window]   = 0;
      model_amount[window] = 0;
    end
    for (int bank = 0; bank < CREDIT_BANKS; bank++) begin
      model_turn[bank]   = 1'b0;
      chosen[bank].valid = 1'b0;
      drain_ready[bank]  = 1'b0;
      taken_ready[bank]  = 1'b0;
    end
    for (int slot = 0; slot < RING; slot++) begin
      expected[0][slot].valid = 1'b0;
      expected[1][slot].valid = 1'b0;
      pin_valid[0][slot]      = 1'b0;
      pin_valid[1][slot]      = 1'b0;
      for (int bank = 0; bank < CREDIT_BANKS; bank++) begin
        expected_clamp[slot][bank] = 1'b0;
      end
    end
  endtask

  // Fold in a window's returns and decide its pastes
  task automatic merge(operation_t operation);
    int      window;
    int      amount;
    int      full;
    int      total;
    int      level;
    int      tail_in;
    int      taken;
    bit      clamp;
    bit      open;
    bit      first;
    bit      second;
    bit      accept_first;
    bit      accept_second;
    int      slot;
    header_t head;

    window = operation.window;
    head   = operation.head0;
    amount = model_amount[window];
    model_amount[window] = 0;

    if (operation.config_op && head.op == 3'd1) begin
      model_size[window] = head.size;
      model_mode[window] = head.mode;
    end
    if (operation.config_op && head.op == 3'd3) begin
      model_count[window] = head.count;
      model_tail[window]  = head.tail % fifo_size(model_size[window]);
    end

    full    = fifo_size(model_size[window]);
    total   = model_count[window] + amount;
    clamp   = total > full;
    level   = clamp ? full : total;
    open    = model_mode[window] == 3;
    first   = operation.paste0 | operation.paste1;
    second  = operation.paste0 & operation.paste1;
    tail_in = model_tail[window];

    accept_first  = first && open && level >= 1;
    accept_second = second && open && level >= 2;
    taken         = int'(accept_first) + int'(accept_second);

    model_count[window] = level - taken;
    model_tail[window]  = (tail_in + taken) % full;

    slot = operation.due % RING;
    expected_clamp[slot][bank_of(window)] = clamp;
    if (clamp) begin
      clamps++;
    end
    if (!operation.paste0 && !operation.paste1 && !operation.config_op) begin
      drains++;
    end

    if (operation.paste0) begin
      expected[0][slot].accept      = accept_first;
      expected[0][slot].check_index = accept_first;
      expected[0][slot].index       = 16'(tail_in % full);
    end
    if (operation.config_op) begin
      expected[0][slot].check_result = 1'b1;
      expected[0][slot].result       = {4'(model_size[window]), 16'(tail_in % full), 17'(level)};
    end
    if (operation.paste1) begin
      expected[1][slot].accept      = operation.paste0 ? accept_second : accept_first;
      expected[1][slot].check_index = expected[1][slot].accept;
      expected[1][slot].index       = 16'((tail_in + int'(operation.paste0)) % full);
    end
  endtask

  // Compare the response and decision flops with what is due
  task automatic check_port(int port, logic rsp_valid, logic rsp_accept, logic [15:0] rsp_tag,
                            logic dec_valid, logic dec_accept, logic [1:0] dec_kind,
                            logic [6:0] dec_slot, logic [7:0] dec_window, logic [15:0] dec_index);
    expect_t due;

    due = expected[port][cycle % RING];
    expected[port][cycle % RING].valid = 1'b0;
    if (rsp_valid !== due.valid || dec_valid !== due.valid) begin
      fail($sformatf("port %0d response valid %0b, decision valid %0b, expected %0b (tag %0h)",
                     port, rsp_valid, dec_valid, due.valid, due.tag));
      return;
    end
    if (!due.valid) begin
      if (rsp_accept !== 1'b0 || dec_accept !== 1'b0) begin
        fail($sformatf("port %0d accept set without a response", port));
      end
      return;
    end
    checked++;
    if (due.accept) begin
      accepted++;
    end
    if (rsp_accept !== due.accept || dec_accept !== due.accept) begin
      fail($sformatf("port %0d tag %0h accept %0b/%0b, expected %0b", port, due.tag, rsp_accept, dec_accept, due.accept));
    end
    if (rsp_tag !== due.tag) begin
      fail($sformatf("port %0d tag %0h, expected %0h", port, rsp_tag, due.tag));
    end
    if (dec_kind !== due.kind || dec_slot !== due.slot || dec_window !== due.window) begin
      fail($sformatf("port %0d tag %0h decision kind %0d slot %0d window %0d, expected %0d %0d %0d",
                     port, due.tag, dec_kind, dec_slot, dec_window, due.kind, due.slot, due.window));
    end
    if (due.check_index && dec_index !== due.index) begin
      fail($sformatf("port %0d tag %0h index %0d, expected %0d", port, due.tag, dec_index, due.index));
    end
    if (due.check_result && cfg_result !== due.result) begin
      fail($sformatf("tag %0h configuration result count %0d tail %0d size %0d, expected %0d %0d %0d",
                     due.tag, cfg_result[16:0], cfg_result[32:17], cfg_result[36:33],
                     due.result[16:0], due.result[32:17], due.result[36:33]));
    end
    if (port == 0) begin
      accept0_of[due.tag] = due.accept;
      if (due.check_result) begin
        reply_of[due.tag] = cfg_result;
      end
    end else begin
      accept1_of[due.tag] = due.accept;
    end
  endtask

  // Expect a response to a header taken in this cycle
  function automatic expect_t response_to(header_t head, bit fixed_accept);
    expect_t due;
    due.valid        = 1'b1;
    due.accept       = fixed_accept;
    due.tag          = head.tag;
    due.kind         = head.kind;
    due.slot         = head.slot;
    due.window       = head.window;
    due.check_index  = 1'b0;
    due.index        = 16'd0;
    due.check_result = 1'b0;
    due.result       = 37'd0;
    return due;
  endfunction

  // One cycle of the model, sampled before the closing edge
  task automatic step();
    bit         head0_valid;
    bit         head1_valid;
    bit         bank_op0;
    bit         bank_op1;
    bit         pop0;
    bit         pop1;
    int         bank0;
    int         bank1;
    bit         requested [CREDIT_BANKS];
    operation_t next [CREDIT_BANKS];
    bit         drain_pick_ready [CREDIT_BANKS];
    int         drain_pick_window [CREDIT_BANKS];
    header_t    head0;
    header_t    head1;
    int         slot;

    if (!armed) begin
      return;
    end

    // Responses, decisions and clamp events due now
    check_port(0, rsp0_valid, rsp0_accept, rsp0_tag, dec0_valid, dec0_accept, dec0_kind, dec0_slot, dec0_window, dec0_index);
    check_port(1, rsp1_valid, rsp1_accept, rsp1_tag, dec1_valid, dec1_accept, dec1_kind, dec1_slot, dec1_window, dec1_index);
    for (int bank = 0; bank < CREDIT_BANKS; bank++) begin
      if (clamp_event[bank] !== expected_clamp[cycle % RING][bank]) begin
        fail($sformatf("bank %0d clamp event %0b, expected %0b", bank, clamp_event[bank], expected_clamp[cycle % RING][bank]));
      end
      expected_clamp[cycle % RING][bank] = 1'b0;
    end

    if (in_reset) begin
      if (hdr0_pop || hdr1_pop) begin
        fail("a head was taken in reset");
      end
      return;
    end

    // Returns on the pins three cycles ago are visible from now on
    slot = (cycle + RING - 3) % RING;
    for (int port = 0; port < 2; port++) begin
      if (pin_valid[port][slot] && pin_count[port][slot] != 0) begin
        model_amount[pin_window[port][slot]] += pin_count[port][slot];
        if (model_amount[pin_window[port][slot]] > AMOUNT_MAX) begin
          model_amount[pin_window[port][slot]] = AMOUNT_MAX;
        end
      end
      pin_valid[port][slot] = 1'b0;
    end

    // Pick each bank's lowest pending window, before this cycle's takes
    for (int bank = 0; bank < CREDIT_BANKS; bank++) begin
      drain_pick_ready[bank] = 1'b0;
      for (int window = WINDOWS - CREDIT_BANKS + bank; window >= 0; window -= CREDIT_BANKS) begin
        if (model_amount[window] > 0) begin
          drain_pick_ready[bank]  = 1'b1;
          drain_pick_window[bank] = window;
        end
      end
    end

    // Merge the requests chosen in the last cycle
    for (int bank = 0; bank < CREDIT_BANKS; bank++) begin
      if (chosen[bank].valid) begin
        merge(chosen[bank]);
      end
      next[bank].valid     = 1'b0;
      next[bank].paste0    = 1'b0;
      next[bank].paste1    = 1'b0;
      next[bank].config_op = 1'b0;
      next[bank].due       = cycle + 4;
      requested[bank]      = 1'b0;
    end

    // Arbitrate the heads as the rules say
    head0_valid = queue0.size() > 0;
    head1_valid = queue1.size() > 0;
    if (head0_valid) begin
      head0 = queue0[0];
    end
    if (head1_valid) begin
      head1 = queue1[0];
    end
    bank_op0 = head0_valid && uses_bank0(head0);
    bank_op1 = head1_valid && head1.kind == KIND_PASTE;
    bank0    = head0_valid ? bank_of(head0.window) : 0;
    bank1    = head1_valid ? bank_of(head1.window) : 0;
    pop0     = head0_valid;
    pop1     = head1_valid;
    if (bank_op0 && bank_op1 && bank0 == bank1 && head0.window != head1.window) begin
      meetings++;
      if (model_turn[bank0]) begin
        pop0 = 1'b0;
      end else begin
        pop1 = 1'b0;
      end
      model_turn[bank0] = ~model_turn[bank0];
    end
    if (hdr0_pop !== pop0 || hdr1_pop !== pop1) begin
      fail($sformatf("pops %0b %0b, expected %0b %0b", hdr0_pop, hdr1_pop, pop0, pop1));
    end
    pop0_seen = pop0;
    pop1_seen = pop1;

    // Queue the bank operations and the expected responses
    if (bank_op0) begin
      requested[bank0] = 1'b1;
    end
    if (bank_op1) begin
      requested[bank1] = 1'b1;
    end
    slot = (cycle + 4) % RING;
    if (pop0) begin
      expected[0][slot] = response_to(head0, head0.kind == KIND_CONFIG);
      if (bank_op0) begin
        next[bank0].valid     = 1'b1;
        next[bank0].window    = head0.window;
        next[bank0].paste0    = head0.kind == KIND_PASTE;
        next[bank0].config_op = head0.kind == KIND_CONFIG;
        next[bank0].head0     = head0;
      end
    end
    if (pop1) begin
      expected[1][slot] = response_to(head1, 1'b0);
      if (bank_op1) begin
        next[bank1].valid  = 1'b1;
        next[bank1].window = head1.window;
        next[bank1].paste1 = 1'b1;
      end
    end

    // A bank that no head wants drains the window picked in the last
    // cycle, unless a take in that cycle or this one found it
    for (int bank = 0; bank < CREDIT_BANKS; bank++) begin
      bit taken_now;
      bit taken_before;
      taken_now    = chosen[bank].valid && chosen[bank].window == drain_window[bank];
      taken_before = taken_ready[bank] && taken_window[bank] == drain_window[bank];
      if (!requested[bank] && drain_ready[bank] && !taken_now && !taken_before) begin
        next[bank].valid  = 1'b1;
        next[bank].window = drain_window[bank];
      end
      taken_ready[bank]  = chosen[bank].valid;
      taken_window[bank] = chosen[bank].window;
      drain_ready[bank]  = drain_pick_ready[bank];
      drain_window[bank] = drain_pick_window[bank];
      chosen[bank]       = next[bank];
    end
  endtask

  // Stimulus helpers, called just after a clock edge
  task automatic tick(int cycles = 1);
    repeat (cycles) begin
      @(posedge clk);
      #0.05;
    end
  endtask

  function automatic header_t paste(int window);
    header_t head;
    head.kind   = KIND_PASTE;
    head.window = 8'(window);
    head.slot   = 7'($urandom_range(0, 127));
    head.op     = 3'($urandom);
    head.size   = 4'($urandom);
    head.mode   = 2'($urandom);
    head.count  = 17'($urandom);
    head.tail   = 16'($urandom);
    return head;
  endfunction

  function automatic header_t reject(int window);
    header_t head;
    head      = paste(window);
    head.kind = KIND_REJECT;
    return head;
  endfunction

  function automatic header_t config_op(int op, int window, int size, int mode, int count, int tail);
    header_t head;
    head       = paste(window);
    head.kind  = KIND_CONFIG;
    head.op    = 3'(op);
    head.size  = 4'(size);
    head.mode  = 2'(mode);
    head.count = 17'(count);
    head.tail  = 16'(tail);
    return head;
  endfunction

  function automatic logic [15:0] push0(header_t head);
    head.tag  = next_tag0;
    next_tag0 = next_tag0 + 16'd1;
    queue0.push_back(head);
    return head.tag;
  endfunction

  function automatic logic [15:0] push1(header_t head);
    head.tag  = next_tag1;
    next_tag1 = next_tag1 + 16'd1;
    queue1.push_back(head);
    return head.tag;
  endfunction

  function automatic void give(int port, int window, int count);
    plan_valid[port]  = 1'b1;
    plan_window[port] = 8'(window);
    plan_count[port]  = 17'(count);
  endfunction

  // Open a window with a size, count and tail
  task automatic set_window(int window, int size, int mode, int count, int tail);
    void'(push0(config_op(1, window, size, mode, 0, 0)));
    void'(push0(config_op(3, window, 0, 0, count, tail)));
  endtask

  task automatic settle();
    int idle;
    idle = 0;
    while (idle < 12) begin
      tick();
      idle = (queue0.size() == 0 && queue1.size() == 0) ? idle + 1 : 0;
    end
  endtask

  // Read back every window through the reply of a read credit operation
  task automatic read_all();
    for (int window = 0; window < WINDOWS; window++) begin
      void'(push0(config_op(4, window, 0, 0, 0, 0)));
    end
    settle();
  endtask

  function automatic int reply_count(logic [15:0] tag);
    if (!reply_of.exists(tag)) begin
      return -1;
    end
    return int'(reply_of[tag][16:0]);
  endfunction

  task automatic require(bit condition, string message);
    if (!condition) begin
      fail(message);
    end
  endtask

  // Responses due after this cycle, and clamp events after the next, never
  // leave once reset is sampled
  task automatic forget_in_flight();
    for (int slot = 0; slot < RING; slot++) begin
      if (slot != cycle % RING) begin
        expected[0][slot].valid = 1'b0;
        expected[1][slot].valid = 1'b0;
      end
      if (slot != cycle % RING && slot != (cycle + 1) % RING) begin
        for (int bank = 0; bank < CREDIT_BANKS; bank++) begin
          expected_clamp[slot][bank] = 1'b0;
        end
      end
    end
  endtask

  task automatic reset_engine();
    in_reset = 1'b1;
    forget_in_flight();
    queue0.delete();
    queue1.delete();
    rst_n_pin = 1'b0;
    tick(3);
    rst_n_pin = 1'b1;
    while (!live) begin
      tick();
    end
    clear_model();
    in_reset = 1'b0;
    armed    = 1'b1;
  endtask

  function automatic int random_window(int pool []);
    if ($urandom_range(0, 9) == 0) begin
      return $urandom_range(0, WINDOWS - 1);
    end
    return pool[$urandom_range(0, pool.size() - 1)];
  endfunction

  function automatic int random_count();
    int choice;
    choice = $urandom_range(0, 19);
    if (choice < 14) begin
      return $urandom_range(1, 4);
    end else if (choice < 16) begin
      return 0;
    end else if (choice < 18) begin
      return 65536;
    end
    return $urandom_range(1, 300);
  endfunction

  // Both ports paste one window in every cycle, with returns flowing
  task automatic test_one_window();
    int window;
    window = 9;
    set_window(window, 0, 3, 64, 60);
    settle();
    for (int i = 0; i < 600; i++) begin
      void'(push0(paste(window)));
      void'(push1(paste(window)));
      if ($urandom_range(0, 9) < 7) begin
        give(0, window, 1);
      end
      if ($urandom_range(0, 9) < 7) begin
        give(1, window, $urandom_range(1, 2));
      end
      tick();
    end
    settle();
  endtask

  // Two windows of one bank, so that the ports meet and take turns
  task automatic test_one_bank();
    int first;
    int second;
    int other;
    first  = 2;
    second = 2 + CREDIT_BANKS;
    other  = 3;
    set_window(first, 1, 3, 128, 0);
    set_window(second, 1, 3, 40, 100);
    set_window(other, 0, 3, 64, 0);
    settle();
    for (int i = 0; i < 800; i++) begin
      if (queue0.size() < 3) begin
        void'(push0(paste($urandom_range(0, 1) ? first : second)));
      end
      if (queue1.size() < 3) begin
        void'(push1(paste($urandom_range(0, 5) == 0 ? other : ($urandom_range(0, 1) ? first : second))));
      end
      if ($urandom_range(0, 1) == 0) begin
        give($urandom_range(0, 1), $urandom_range(0, 1) ? first : second, $urandom_range(1, 3));
      end
      tick();
    end
    settle();
    require(meetings > 100, $sformatf("only %0d meetings in one bank", meetings));
  endtask

  // Returns on both ports to one window, in the same and adjacent cycles
  task automatic test_returns();
    int window;
    int neighbour;
    window    = 17;
    neighbour = 17 + CREDIT_BANKS;
    set_window(window, 2, 3, 0, 250);
    set_window(neighbour, 2, 3, 0, 0);
    settle();
    for (int i = 0; i < 800; i++) begin
      if ($urandom_range(0, 2) == 0) begin
        void'(push0(paste(window)));
      end
      if ($urandom_range(0, 2) == 0) begin
        void'(push1(paste($urandom_range(0, 3) == 0 ? neighbour : window)));
      end
      if ($urandom_range(0, 9) < 3) begin
        give(0, window, 1);
      end
      if ($urandom_range(0, 9) < 4) begin
        give(1, $urandom_range(0, 4) == 0 ? neighbour : window, 1);
      end
      tick();
    end
    settle();
  endtask

  // A surplus return just before a paste to a full window
  task automatic test_clamp();
    int          window;
    int          empty;
    logic [15:0] tag;
    logic [15:0] early;
    logic [15:0] late;
    window = 5;
    empty  = 6;
    set_window(window, 0, 3, 64, 0);
    set_window(empty, 0, 3, 0, 0);
    settle();

    // Return in cycle t, paste with its first beat in t + 1
    give(0, window, 1);
    tick(2);
    void'(push0(paste(window)));
    settle();
    tag = push0(config_op(4, window, 0, 0, 0, 0));
    settle();
    require(reply_count(tag) == 63, $sformatf("full window ends with count %0d after one paste, expected 63", reply_count(tag)));

    // Both ports paste after a surplus return of 5
    give(1, window, 5);
    tick(2);
    void'(push0(paste(window)));
    void'(push1(paste(window)));
    settle();
    tag = push0(config_op(4, window, 0, 0, 0, 0));
    settle();
    require(reply_count(tag) == 62, $sformatf("full window ends with count %0d after two pastes, expected 62", reply_count(tag)));

    // A return counts for headers from the next cycle on
    give(0, empty, 1);
    tick();
    early = push0(paste(empty));
    tick();
    late = push0(paste(empty));
    settle();
    require(accept0_of.exists(early) && !accept0_of[early], "a paste in the cycle of a return used it");
    require(accept0_of.exists(late) && accept0_of[late], "a paste in the cycle after a return missed it");
  endtask

  // Two returns of 65,536 to one window saturate the entry
  task automatic test_saturation();
    int          window;
    int          busy;
    logic [15:0] tag;
    window = 12;
    busy   = 12 + CREDIT_BANKS;
    set_window(window, 10, 3, 0, 0);
    settle();
    give(0, window, 65536);
    give(1, window, 65536);
    tick();
    settle();
    tag = push0(config_op(4, window, 0, 0, 0, 0));
    settle();
    require(reply_count(tag) == 65536, $sformatf("count %0d after two returns of 65,536, expected 65536", reply_count(tag)));

    // Keep the bank busy so that nothing drains while six returns add up
    set_window(window, 10, 3, 0, 0);
    settle();
    for (int i = 0; i < 12; i++) begin
      void'(push1(paste(busy)));
      if (i < 3) begin
        give(0, window, 65536);
        give(1, window, 65536);
      end
      tick();
    end
    tag = push0(config_op(4, window, 0, 0, 0, 0));
    settle();
    require(reply_count(tag) == 65536, $sformatf("count %0d after six returns of 65,536, expected 65536", reply_count(tag)));
    for (int i = 0; i < 40; i++) begin
      void'(push0(paste(window)));
      void'(push1(paste(window)));
      give(i % 2, window, 65536);
      tick();
    end
    settle();
  endtask

  // Mode writes followed at once by pastes
  task automatic test_config_mode();
    int          window;
    int          other;
    logic [15:0] tag;
    window = 7;
    other  = 7 + CREDIT_BANKS;
    set_window(window, 1, 3, 128, 0);
    set_window(other, 1, 3, 128, 0);
    settle();
    for (int round = 0; round < 40; round++) begin
      int mode;
      mode = (round % 3 == 0) ? 0 : (round % 3 == 1) ? 1 : 3;
      void'(push0(config_op(1, window, 1, mode, 0, 0)));
      void'(push1(paste(window)));
      tick();
      void'(push0(paste(window)));
      void'(push1(paste(window)));
      tick();
      void'(push0(paste($urandom_range(0, 1) ? window : other)));
      void'(push1(paste(other)));
      give(0, window, $urandom_range(0, 3));
      tick();
      if (round % 4 == 3) begin
        void'(push0(config_op(3, window, 0, 0, $urandom_range(0, 140), $urandom)));
        void'(push1(paste(window)));
        tick();
      end
    end
    settle();
    tag = push0(config_op(1, window, 1, 1, 0, 0));
    void'(push1(paste(window)));
    settle();
    require(accept1_of.exists(next_tag1 - 16'd1) && !accept1_of[next_tag1 - 16'd1],
            "a paste merged with a close was accepted");
  endtask

  // Size and count writes back to back
  task automatic test_config_size();
    int          window;
    logic [15:0] tag;
    window = 33;
    for (int round = 0; round < 30; round++) begin
      int size;
      size = $urandom_range(0, 10);
      void'(push0(config_op(1, window, $urandom_range(0, 10), 3, 0, 0)));
      void'(push0(config_op(1, window, size, 3, 0, 0)));
      void'(push0(config_op(3, window, 0, 0, $urandom_range(0, 3) == 0 ? 131071 : $urandom_range(0, 200), $urandom)));
      void'(push0(config_op(3, window, 0, 0, $urandom_range(0, 100), $urandom)));
      void'(push0(paste(window)));
      tag = push0(config_op(4, window, 0, 0, 0, 0));
      void'(push0(config_op(1, window, $urandom_range(0, 10), 3, 0, 0)));
      void'(push0(paste(window)));
      tick();
      void'(push1(paste(window)));
      tick(2);
      void'(push1(paste(window)));
      give(1, window, $urandom_range(0, 100));
      tick(3);
    end
    settle();
    require(reply_of.exists(tag), "no reply to a read after size writes");
  endtask

  // Random traffic of every kind
  task automatic test_random();
    int pool [];
    pool = '{0, CREDIT_BANKS, 2 * CREDIT_BANKS, 1, 1 + CREDIT_BANKS, 3, 200, 255};
    foreach (pool[i]) begin
      set_window(pool[i], $urandom_range(0, 3), 3, $urandom_range(0, 256), $urandom);
    end
    settle();
    for (int i = 0; i < 4000; i++) begin
      int choice;
      if (queue0.size() < 3 && $urandom_range(0, 9) < 8) begin
        choice = $urandom_range(0, 99);
        if (choice < 75) begin
          void'(push0(paste(random_window(pool))));
        end else if (choice < 90) begin
          int op;
          int mode;
          op   = $urandom_range(1, 6);
          mode = $urandom_range(0, 4) == 0 ? $urandom_range(0, 1) : 3;
          void'(push0(config_op(op, random_window(pool), $urandom_range(0, 5) == 0 ? 10 : $urandom_range(0, 3),
                                mode, $urandom_range(0, 300), $urandom)));
        end else begin
          void'(push0(reject(random_window(pool))));
        end
      end
      if (queue1.size() < 3 && $urandom_range(0, 9) < 8) begin
        if ($urandom_range(0, 9) == 0) begin
          void'(push1(reject(random_window(pool))));
        end else begin
          void'(push1(paste(random_window(pool))));
        end
      end
      for (int port = 0; port < 2; port++) begin
        if ($urandom_range(0, 1) == 0) begin
          give(port, random_window(pool), random_count());
        end
      end
      tick();
    end
    settle();
  endtask

  // Reset in mid traffic clears every window and the returns
  task automatic test_reset();
    int pool [];
    pool = '{4, 4 + CREDIT_BANKS, 5, 6};
    foreach (pool[i]) begin
      set_window(pool[i], 0, 3, 64, 0);
    end
    settle();
    for (int i = 0; i < 100; i++) begin
      void'(push0(paste(random_window(pool))));
      void'(push1(paste(random_window(pool))));
      give(0, random_window(pool), 5);
      give(1, random_window(pool), 7);
      tick();
    end
    give(0, pool[0], 9);
    give(1, pool[1], 9);
    $display("engine_tb: reset in mid traffic at cycle %0d", cycle);
    reset_engine();
    for (int i = 0; i < 20; i++) begin
      void'(push0(paste(random_window(pool))));
      void'(push1(paste(random_window(pool))));
      tick();
    end
    settle();
  endtask

  // Apply the pops of the cycle that closed, then drive the next one
  initial begin
    forever begin
      @(posedge clk);
      cycle++;
      #0.02;
      if (pop0_seen) begin
        void'(queue0.pop_front());
      end
      if (pop1_seen) begin
        void'(queue1.pop_front());
      end
      pop0_seen = 1'b0;
      pop1_seen = 1'b0;
      #0.06;
      hdr0_valid  = queue0.size() > 0;
      hdr1_valid  = queue1.size() > 0;
      hdr0_kind   = hdr0_valid ? queue0[0].kind : 2'($urandom);
      hdr0_window = hdr0_valid ? queue0[0].window : 8'($urandom);
      hdr0_tag    = hdr0_valid ? queue0[0].tag : 16'($urandom);
      hdr0_slot   = hdr0_valid ? queue0[0].slot : 7'($urandom);
      cfg_op      = hdr0_valid ? queue0[0].op : 3'($urandom);
      cfg_size    = hdr0_valid ? queue0[0].size : 4'($urandom);
      cfg_mode    = hdr0_valid ? queue0[0].mode : 2'($urandom);
      cfg_count   = hdr0_valid ? queue0[0].count : 17'($urandom);
      cfg_tail    = hdr0_valid ? queue0[0].tail : 16'($urandom);
      hdr1_kind   = hdr1_valid ? queue1[0].kind : 2'($urandom);
      hdr1_window = hdr1_valid ? queue1[0].window : 8'($urandom);
      hdr1_tag    = hdr1_valid ? queue1[0].tag : 16'($urandom);
      hdr1_slot   = hdr1_valid ? queue1[0].slot : 7'($urandom);
      crd0_valid  = plan_valid[0];
      crd0_window = plan_valid[0] ? plan_window[0] : 8'($urandom);
      crd0_count  = plan_valid[0] ? plan_count[0] : 17'($urandom);
      crd1_valid  = plan_valid[1];
      crd1_window = plan_valid[1] ? plan_window[1] : 8'($urandom);
      crd1_count  = plan_valid[1] ? plan_count[1] : 17'($urandom);
      for (int port = 0; port < 2; port++) begin
        pin_valid[port][cycle % RING]  = plan_valid[port] & live;
        pin_window[port][cycle % RING] = int'(plan_window[port]);
        pin_count[port][cycle % RING]  = int'(plan_count[port]);
        plan_valid[port]               = 1'b0;
      end
    end
  end

  // Check before every closing edge
  initial begin
    forever begin
      @(negedge clk);
      step();
    end
  end

  // Give up on a hung run
  initial begin
    #100us;
    $display("engine_tb: watchdog expired at cycle %0d", cycle);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "random";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("engine_tb: test %s, %0d banks, seed %0d", test_name, CREDIT_BANKS, seed);

    scan_en    = 1'b0;
    rst_n_pin  = 1'b1;
    live       = 1'b0;
    init_busy  = 1'b0;
    init_index = 8'd0;
    next_tag0  = 16'h0000;
    next_tag1  = 16'h8000;
    plan_valid[0] = 1'b0;
    plan_valid[1] = 1'b0;
    clear_model();
    tick();
    reset_engine();
    $display("engine_tb: initialization done at cycle %0d", cycle);

    case (test_name)
      "one_window":  test_one_window();
      "one_bank":    test_one_bank();
      "returns":     test_returns();
      "clamp":       test_clamp();
      "saturation":  test_saturation();
      "config_mode": test_config_mode();
      "config_size": test_config_size();
      "random":      test_random();
      "reset":       test_reset();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase

    $display("engine_tb: traffic done at cycle %0d, reading back every window", cycle);
    read_all();

    $display("engine_tb: %0d responses checked, %0d accepted, %0d meetings, %0d drains, %0d clamps",
             checked, accepted, meetings, drains, clamps);
    require(checked > 0, "no response was checked");
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("engine_tb: %0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
