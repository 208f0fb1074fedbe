// Alliston-CPS reference model

package cps_ref_pkg;

  localparam int WINDOWS = 256;
  localparam int CREDIT_BANKS = 4;
  localparam int STATUS_COUNTERS = 12;
  localparam int RETURN_LIMIT = 131071;
  localparam int STATUS_LIMIT = 65535;

  // header opcodes
  localparam int OPCODE_PASTE = 1;
  localparam int OPCODE_CONFIG = 2;

  // configuration operations
  localparam int OP_WRITE_CONTEXT = 1;
  localparam int OP_READ_CONTEXT = 2;
  localparam int OP_WRITE_CREDIT = 3;
  localparam int OP_READ_CREDIT = 4;
  localparam int OP_READ_STATUS = 5;
  localparam int OP_WRITE_MASK = 6;

  // push command codes
  localparam int CODE_WRITE = 1;
  localparam int CODE_POISONED = 2;

  // status counter numbers
  localparam int STATUS_CORRECTED_ENTRY = 0;
  localparam int STATUS_UNCORRECTABLE_ENTRY = 2;
  localparam int STATUS_FRAMING = 4;
  localparam int STATUS_CLAMP = 6;
  localparam int STATUS_CONFIG_REJECT = 7;
  localparam int STATUS_CORRECTED_STAGING = 8;
  localparam int STATUS_UNCORRECTABLE_STAGING = 10;

  localparam int MODE_DISABLED = 0;
  localparam int MODE_CLOSED = 1;
  localparam int MODE_OPEN = 3;

  typedef logic [7:0][71:0] line_words_t;
  typedef logic [7:0][63:0] line_data_t;

  typedef enum int {KIND_PASTE, KIND_CONFIG, KIND_OTHER, KIND_REPLY} kind_e;
  typedef enum int {ECC_CLEAN, ECC_CORRECTED, ECC_UNCORRECTABLE} ecc_e;

  // SEC-DED columns: 56 three-bit values, then the first 8 five-bit values
  function automatic logic [63:0][7:0] build_columns();
    logic [63:0][7:0] columns;
    int three;
    int five;
    logic [7:0] value;
    columns = '0;
    three = 0;
    five = 0;
    for (int v = 0; v < 256; v++) begin
      int ones;
      value = v[7:0];
      ones = 0;
      for (int b = 0; b < 8; b++) ones += int'(value[b]);
      if (ones == 3 && three < 56) begin
        columns[three] = value;
        three++;
      end else if (ones == 5 && five < 8) begin
        columns[56 + five] = value;
        five++;
      end
    end
    return columns;
  endfunction

  localparam logic [63:0][7:0] COLUMNS = build_columns();

  function automatic logic [7:0][63:0] build_check_masks();
    logic [7:0][63:0] masks;
    for (int j = 0; j < 8; j++)
      for (int i = 0; i < 64; i++)
        masks[j][i] = COLUMNS[i][j];
    return masks;
  endfunction

  localparam logic [7:0][63:0] CHECK_MASKS = build_check_masks();

  function automatic logic [7:0] secded_check(logic [63:0] data);
    logic [7:0] check;
    for (int j = 0; j < 8; j++) check[j] = ^(data & CHECK_MASKS[j]);
    return check;
  endfunction

  function automatic logic [71:0] secded_word(logic [63:0] data);
    return {secded_check(data), data};
  endfunction

  function automatic int ones8(logic [7:0] value);
    int n;
    n = 0;
    for (int b = 0; b < 8; b++) n += int'(value[b]);
    return n;
  endfunction

  // Classify a syndrome and correct the data bit it names
  function automatic ecc_e secded_syndrome(logic [7:0] syndrome, inout logic [63:0] data);
    if (syndrome == 8'h00) return ECC_CLEAN;
    for (int i = 0; i < 64; i++) begin
      if (COLUMNS[i] == syndrome) begin
        data[i] = ~data[i];
        return ECC_CORRECTED;
      end
    end
    if (ones8(syndrome) == 1) return ECC_CORRECTED;
    return ECC_UNCORRECTABLE;
  endfunction

  function automatic ecc_e secded_decode(logic [71:0] word, output logic [63:0] data);
    data = word[63:0];
    return secded_syndrome(word[71:64] ^ secded_check(word[63:0]), data);
  endfunction

  function automatic line_words_t encode_line(line_data_t data);
    line_words_t words;
    for (int k = 0; k < 8; k++) words[k] = secded_word(data[k]);
    return words;
  endfunction

  function automatic logic [47:0] make_header(int opcode, int window, int tag, logic [19:0] reserved = '0);
    logic [47:0] header;
    header = '0;
    header[3:0] = opcode[3:0];
    header[11:4] = window[7:0];
    header[27:12] = tag[15:0];
    header[47:28] = reserved;
    return header;
  endfunction

  function automatic int fifo_lines(int size);
    return 64 << size;
  endfunction

  function automatic int bank_of(int window);
    return window % CREDIT_BANKS;
  endfunction

  function automatic int min_int(int a, int b);
    return (a < b) ? a : b;
  endfunction

  function automatic int max_int(int a, int b);
    return (a > b) ? a : b;
  endfunction

  // Configuration packet fields, as the words of the line carry them
  typedef struct {
    int operation;
    int window;
    int counter;
    logic [41:0] base;
    int size;
    int target;
    int mode;
    int count;
    int tail;
    logic [47:0] reply_address;
    int reply_target;
    logic [7:0] mask0;
    logic [7:0] mask1;
  } config_t;

  function automatic line_data_t config_words(config_t packet);
    line_data_t data;
    data = '0;
    data[0][3:0] = packet.operation[3:0];
    data[0][11:4] = packet.window[7:0];
    data[0][19:12] = packet.counter[7:0];
    data[1][41:0] = packet.base;
    data[1][45:42] = packet.size[3:0];
    data[1][53:46] = packet.target[7:0];
    data[1][55:54] = packet.mode[1:0];
    data[2][16:0] = packet.count[16:0];
    data[2][32:17] = packet.tail[15:0];
    data[3][47:0] = packet.reply_address;
    data[3][55:48] = packet.reply_target[7:0];
    data[4][7:0] = packet.mask0;
    data[4][15:8] = packet.mask1;
    return data;
  endfunction

  function automatic config_t config_fields(line_data_t data);
    config_t packet;
    packet.operation = int'(data[0][3:0]);
    packet.window = int'(data[0][11:4]);
    packet.counter = int'(data[0][19:12]);
    packet.base = data[1][41:0];
    packet.size = int'(data[1][45:42]);
    packet.target = int'(data[1][53:46]);
    packet.mode = int'(data[1][55:54]);
    packet.count = int'(data[2][16:0]);
    packet.tail = int'(data[2][32:17]);
    packet.reply_address = data[3][47:0];
    packet.reply_target = int'(data[3][55:48]);
    packet.mask0 = data[4][7:0];
    packet.mask1 = data[4][15:8];
    return packet;
  endfunction

  function automatic bit config_valid(config_t packet);
    case (packet.operation)
      OP_WRITE_CONTEXT: return packet.size <= 10 && packet.mode != 2;
      OP_READ_CONTEXT, OP_WRITE_CREDIT, OP_READ_CREDIT, OP_WRITE_MASK: return 1'b1;
      OP_READ_STATUS: return packet.counter <= 11;
      default: return 1'b0;
    endcase
  endfunction

  // Window operations take part in the credit bank like a paste
  function automatic bit config_window_op(config_t packet);
    return config_valid(packet) && packet.operation >= OP_WRITE_CONTEXT && packet.operation <= OP_READ_CREDIT;
  endfunction

  // One possible credit state of a window. The specification leaves free
  // whether a contended paste sees a return that arrived while it waited, so
  // the model keeps every state that the responses so far allow.
  typedef struct {
    int count;
    int folded;
    int cut;
    int clamp_low;
    int clamp_high;
  } credit_state_t;

  typedef credit_state_t credit_list_t[$];

  typedef struct {
    int unsigned cycle;
    int amount;
  } return_t;

  // One operation of a group decided on one window in one cycle
  typedef struct {
    int port;
    kind_e kind;
    int unsigned first;
    bit contended;
    bit accepted;
    config_t packet;
  } operation_t;

  typedef struct {
    bit ok;
    bit could_accept;
    bit could_reject;
    int fifo_index;
    logic [47:0] address;
    int target;
  } outcome_t;

  class cps_ref;
    logic [41:0] base[WINDOWS];
    int size[WINDOWS];
    int target[WINDOWS];
    int mode[WINDOWS];
    int tail[WINDOWS];
    credit_state_t states[WINDOWS][$];
    return_t returns[WINDOWS][$];
    int return_base[WINDOWS];
    // Sized to a power of two: Verilator copies an element of a bounds-checked
    // array of queues before push_back, and the event is lost
    int unsigned status_stamps[16][$];
    logic [7:0] pending_mask[2];
    int state_limit;
    int widest;

    operation_t group[$];
    outcome_t outcome[$];
    logic [63:0] replies[$];

    function new();
      state_limit = 64;
      reset();
    endfunction

    function void reset();
      credit_state_t zero;
      zero = '{count: 0, folded: 0, cut: 0, clamp_low: 0, clamp_high: 0};
      for (int w = 0; w < WINDOWS; w++) begin
        base[w] = '0;
        size[w] = 0;
        target[w] = 0;
        mode[w] = MODE_DISABLED;
        tail[w] = 0;
        states[w].delete();
        states[w].push_back(zero);
        returns[w].delete();
        return_base[w] = 0;
      end
      for (int n = 0; n < STATUS_COUNTERS; n++) status_stamps[n].delete();
      pending_mask[0] = '0;
      pending_mask[1] = '0;
      widest = 1;
    endfunction

    function int fifo(int window);
      return fifo_lines(size[window]);
    endfunction

    function logic [47:0] line_address(int window, int index);
      logic [47:0] address;
      address = {base[window], 6'b0};
      return address + 48'(index);
    endfunction

    // Status counters
    function void count_event(int counter, int unsigned cycle);
      status_stamps[counter].push_back(cycle);
    endfunction

    function int status_until(int counter, int unsigned cycle);
      int n;
      n = 0;
      for (int i = 0; i < status_stamps[counter].size(); i++) if (status_stamps[counter][i] <= cycle) n++;
      return min_int(n, STATUS_LIMIT);
    endfunction

    // Clamp counter bounds: low folds every return at the latest operation,
    // high drains every return alone as soon as it arrives
    function void clamp_bounds(output int low, output int high);
      int lowest;
      int highest;
      low = 0;
      high = 0;
      for (int w = 0; w < WINDOWS; w++) begin
        lowest = states[w][0].clamp_low;
        highest = 0;
        for (int i = 0; i < states[w].size(); i++) begin
          int pending;
          int reach;
          pending = separate_events(w, states[w][i].folded, return_base[w] + returns[w].size(), states[w][i].count, fifo(w));
          reach = states[w][i].clamp_high + pending;
          if (states[w][i].clamp_low < lowest) lowest = states[w][i].clamp_low;
          if (reach > highest) highest = reach;
        end
        low += lowest;
        high += highest;
      end
      if (low > STATUS_LIMIT) low = STATUS_LIMIT;
      if (high > STATUS_LIMIT) high = STATUS_LIMIT;
    endfunction

    // Credit returns
    function void add_return(int unsigned cycle, int window, int amount);
      return_t entry;
      if (amount == 0) return;
      entry.cycle = cycle;
      entry.amount = amount;
      returns[window].push_back(entry);
    endfunction

    // Absolute index of the first return of the window at or after cycle
    function int returns_before(int window, int unsigned cycle);
      int n;
      n = 0;
      for (int i = 0; i < returns[window].size(); i++) if (returns[window][i].cycle < cycle) n++;
      return return_base[window] + n;
    endfunction

    function int amount(int window, int from, int to);
      longint sum;
      sum = 0;
      for (int k = from; k < to; k++) sum += longint'(returns[window][k - return_base[window]].amount);
      if (sum > longint'(RETURN_LIMIT)) sum = longint'(RETURN_LIMIT);
      return int'(sum);
    endfunction

    // Returns of one cycle reach the accumulator together, so they fold as one
    function int separate_events(int window, int from, int to, int count, int lines);
      int clamps;
      int level;
      int returned;
      clamps = 0;
      level = count;
      returned = 0;
      for (int k = from; k < to; k++) begin
        returned += returns[window][k - return_base[window]].amount;
        if (k + 1 == to || returns[window][k + 1 - return_base[window]].cycle != returns[window][k - return_base[window]].cycle) begin
          if (level + returned > lines) clamps++;
          level = (level + returned > lines) ? lines : level + returned;
          returned = 0;
        end
      end
      return clamps;
    endfunction

    // Fold the returns up to the state's cut, with the clamp
    function credit_state_t fold(int window, credit_state_t state);
      int returned;
      int lines;
      lines = fifo(window);
      returned = amount(window, state.folded, state.cut);
      if (returned > 0) begin
        if (state.count + returned > lines) state.clamp_low++;
        state.clamp_high += separate_events(window, state.folded, state.cut, state.count, lines);
      end
      state.count = min_int(state.count + returned, lines);
      state.folded = state.cut;
      return state;
    endfunction

    // Decide the operations in group, all on one window in one cycle and in
    // port order; the responses seen are in group[i].accepted
    function void decide(int window, int unsigned cycle);
      credit_state_t current[$];
      credit_state_t next[$];
      int unsigned latest_first;
      int unsigned uncontended_first;
      bit uncontended;
      int must;
      int upper;
      bit unfit;

      outcome.delete();
      replies.delete();
      latest_first = 0;
      uncontended_first = '1;
      uncontended = 0;
      foreach (group[i]) begin
        if (group[i].first > latest_first) latest_first = group[i].first;
        if (!group[i].contended) begin
          uncontended = 1;
          if (group[i].first < uncontended_first) uncontended_first = group[i].first;
        end
      end

      // Returns before the first beat count. An uncontended group sees no
      // later return; a contended one may see any return before its
      // response, and either outcome is accepted.
      must = returns_before(window, latest_first);
      upper = uncontended ? returns_before(window, uncontended_first) : returns_before(window, cycle);

      for (int i = 0; i < states[window].size(); i++) begin
        credit_state_t state;
        state = states[window][i];
        for (int cut = max_int(state.folded, must); cut <= upper; cut++) begin
          state.cut = cut;
          current.push_back(state);
        end
      end
      unfit = current.size() == 0;
      if (unfit) begin
        // keep going from the least folded state after a reported fault
        credit_state_t state;
        state = states[window][0];
        state.cut = max_int(state.folded, must);
        current.push_back(state);
      end

      foreach (group[g]) begin
        outcome_t result;
        result.ok = 1;
        result.could_accept = 0;
        result.could_reject = 0;
        result.fifo_index = -1;
        result.address = '0;
        result.target = 0;
        next.delete();

        if (group[g].kind == KIND_PASTE) begin
          foreach (current[i]) begin
            credit_state_t state;
            bit accept;
            state = fold(window, current[i]);
            accept = (mode[window] == MODE_OPEN) && state.count >= 1;
            if (accept) result.could_accept = 1;
            else result.could_reject = 1;
            if (accept == group[g].accepted) begin
              state.count -= int'(accept);
              next.push_back(state);
            end
          end
          if (next.size() == 0) begin
            result.ok = 0;
            foreach (current[i]) begin
              credit_state_t state;
              state = fold(window, current[i]);
              state.count = max_int(state.count - int'(group[g].accepted), 0);
              next.push_back(state);
            end
          end
          if (group[g].accepted) begin
            result.fifo_index = tail[window] % fifo(window);
            result.address = line_address(window, result.fifo_index);
            result.target = target[window];
            tail[window] = (tail[window] + 1) % fifo(window);
          end
        end else begin
          config_t packet;
          packet = group[g].packet;
          case (packet.operation)
            OP_WRITE_CONTEXT: begin
              base[window] = packet.base;
              size[window] = packet.size;
              target[window] = packet.target;
              mode[window] = packet.mode;
              foreach (current[i]) next.push_back(fold(window, current[i]));
            end
            OP_READ_CONTEXT: begin
              logic [63:0] value;
              value = '0;
              value[41:0] = base[window];
              value[45:42] = size[window][3:0];
              value[53:46] = target[window][7:0];
              value[55:54] = mode[window][1:0];
              replies.push_back(value);
              foreach (current[i]) next.push_back(fold(window, current[i]));
            end
            OP_WRITE_CREDIT: begin
              int lines;
              lines = fifo(window);
              tail[window] = packet.tail % lines;
              // A drain may have folded any earlier part of the pending
              // returns before the write, which then overwrites it.
              foreach (current[i]) begin
                for (int drained = current[i].folded; drained <= current[i].cut; drained++) begin
                  credit_state_t state;
                  int returned;
                  state = current[i];
                  state.cut = drained;
                  state = fold(window, state);
                  state.cut = current[i].cut;
                  returned = amount(window, drained, state.cut);
                  if (returned > 0) begin
                    if (packet.count + returned > lines) state.clamp_low++;
                    state.clamp_high += separate_events(window, drained, state.cut, packet.count, lines);
                  end
                  state.count = min_int(packet.count + returned, lines);
                  state.folded = state.cut;
                  next.push_back(state);
                end
              end
            end
            OP_READ_CREDIT: begin
              foreach (current[i]) begin
                credit_state_t state;
                logic [63:0] value;
                state = fold(window, current[i]);
                value = '0;
                value[16:0] = state.count[16:0];
                value[32:17] = tail[window][15:0];
                value[36:33] = size[window][3:0];
                if (!(value inside {replies})) replies.push_back(value);
                next.push_back(state);
              end
            end
            default: begin
              foreach (current[i]) next.push_back(current[i]);
            end
          endcase
        end
        outcome.push_back(result);
        current = next;
      end

      if (unfit) begin
        outcome[0].ok = 0;
        outcome[0].could_accept = 0;
        outcome[0].could_reject = 0;
      end
      states[window] = merge(current);
      if (states[window].size() > widest) widest = states[window].size();
      if (states[window].size() > state_limit) begin
        outcome[outcome.size() - 1].ok = 0;
        while (states[window].size() > state_limit) void'(states[window].pop_back());
      end
      prune(window);
    endfunction

    // Merge states with equal count and fold position
    function credit_list_t merge(credit_list_t list);
      credit_list_t merged;
      foreach (list[i]) begin
        bit found;
        found = 0;
        foreach (merged[j]) begin
          if (merged[j].count == list[i].count && merged[j].folded == list[i].folded) begin
            merged[j].clamp_low = min_int(merged[j].clamp_low, list[i].clamp_low);
            merged[j].clamp_high = max_int(merged[j].clamp_high, list[i].clamp_high);
            found = 1;
          end
        end
        if (!found) merged.push_back(list[i]);
      end
      return merged;
    endfunction

    // Drop returns that every state has folded
    function void prune(int window);
      int oldest;
      oldest = 1 << 30;
      for (int i = 0; i < states[window].size(); i++) oldest = min_int(oldest, states[window][i].folded);
      while (return_base[window] < oldest && returns[window].size() > 0) begin
        void'(returns[window].pop_front());
        return_base[window]++;
      end
    endfunction

    // Credit count if every return so far were folded, for each state
    function void counts_now(int window, ref int counts[$]);
      counts.delete();
      for (int i = 0; i < states[window].size(); i++) begin
        credit_state_t state;
        state = states[window][i];
        state.cut = return_base[window] + returns[window].size();
        state = fold(window, state);
        if (!(state.count inside {counts})) counts.push_back(state.count);
      end
    endfunction
  endclass

  // Reproducible random numbers, the same in every simulator
  class cps_random;
    logic [63:0] state;

    function new(longint seed);
      state = 64'h9e37_79b9_7f4a_7c15 ^ 64'(seed);
      if (state == '0) state = 64'h1;
      void'(next());
    endfunction

    function logic [63:0] next();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return state * 64'h2545_f491_4f6c_dd1d;
    endfunction

    function int below(int limit);
      logic [63:0] value;
      value = next();
      return int'(value[62:31] % 32'(limit));
    endfunction

    function int between(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  // Check the arithmetic of the model against hand-worked values
  function automatic int self_test();
    int failures;
    logic [63:0] data;
    ecc_e result;
    cps_ref model;
    int counts[$];
    failures = 0;

    // encoder against columns worked by hand
    if (secded_check(64'h1) != 8'h07) failures++;
    if (secded_check(64'h8000_0000_0000_0000) != 8'h57) failures++;
    if (secded_check(64'hff) != 8'h06) failures++;
    if (secded_check('1) != 8'hd8) failures++;
    if (COLUMNS[4] != 8'h13 || COLUMNS[55] != 8'he0 || COLUMNS[56] != 8'h1f || COLUMNS[63] != 8'h57) failures++;

    // decoder: one data bit, one check bit, two bits
    result = secded_decode({8'hd8, 64'hffff_ffff_ffff_fffe}, data);
    if (result != ECC_CORRECTED || data != '1) failures++;
    result = secded_decode({8'h06 ^ 8'h40, 64'hff}, data);
    if (result != ECC_CORRECTED || data != 64'hff) failures++;
    result = secded_decode({8'h06, 64'hfc}, data);
    if (result != ECC_UNCORRECTABLE) failures++;
    result = secded_decode({8'h06 ^ 8'h03, 64'hff}, data);
    if (result != ECC_UNCORRECTABLE) failures++;

    // clamp before the paste: count 63 of 64, return 10, one paste
    model = new();
    model.mode[3] = MODE_OPEN;
    model.states[3][0].count = 63;
    model.add_return(10, 3, 10);
    model.group.delete();
    model.group.push_back('{port: 0, kind: KIND_PASTE, first: 12, contended: 0, accepted: 1, packet: '{default: 0}});
    model.decide(3, 17);
    if (!model.outcome[0].ok || model.states[3][0].count != 63) failures++;
    if (model.states[3][0].clamp_low != 1 || model.states[3][0].clamp_high != 1) failures++;

    // two pastes decided together with one credit on hand
    model.states[5][0].count = 1;
    model.mode[5] = MODE_OPEN;
    model.group.delete();
    model.group.push_back('{port: 0, kind: KIND_PASTE, first: 20, contended: 0, accepted: 1, packet: '{default: 0}});
    model.group.push_back('{port: 1, kind: KIND_PASTE, first: 20, contended: 0, accepted: 0, packet: '{default: 0}});
    model.decide(5, 25);
    if (!model.outcome[0].ok || !model.outcome[1].ok || model.states[5][0].count != 0) failures++;
    if (model.outcome[0].fifo_index != 0 || model.tail[5] != 1) failures++;

    // a return in the paste's own cycle is not seen by an uncontended paste
    model.add_return(30, 5, 4);
    model.group.delete();
    model.group.push_back('{port: 1, kind: KIND_PASTE, first: 30, contended: 0, accepted: 1, packet: '{default: 0}});
    model.decide(5, 35);
    if (model.outcome[0].ok) failures++;

    // status counters count each event and saturate
    model.reset();
    for (int n = 0; n < 3; n++) model.count_event(STATUS_FRAMING + 1, 100 + n);
    if (model.status_until(STATUS_FRAMING + 1, 101) != 2 || model.status_until(STATUS_FRAMING, 200) != 0) failures++;

    // two maximum returns saturate the accumulator, then clamp at 65,536
    model.reset();
    model.size[7] = 10;
    model.add_return(40, 7, 65536);
    model.add_return(40, 7, 65536);
    if (model.amount(7, 0, 2) != RETURN_LIMIT) failures++;
    model.counts_now(7, counts);
    if (counts.size() != 1 || counts[0] != 65536) failures++;
    return failures;
  endfunction

endpackage
