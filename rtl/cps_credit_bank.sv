// Credit bank pipeline

module cps_credit_bank #(
  parameter  int CREDIT_BANKS = 4,
  localparam int BANK_BITS    = (CREDIT_BANKS == 2) ? 1 : (CREDIT_BANKS == 4) ? 2 : 3,
  localparam int ENTRY_BITS   = 8 - BANK_BITS,
  localparam int ENTRIES      = 1 << ENTRY_BITS,
  localparam int GROUPS       = ENTRIES / 8
) (
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic                  rst,
  input  logic                  wipe,
  input  logic                  init_busy,
  input  logic [7:0]            init_index,

  // queue heads that want this bank
  input  logic                  request0,
  input  logic                  request0_paste,
  input  logic [ENTRY_BITS-1:0] request0_entry,
  input  logic                  request1,
  input  logic [ENTRY_BITS-1:0] request1_entry,
  input  logic                  same_window,
  output logic                  lose0,
  output logic                  lose1,

  // configuration operation in stages A and R
  input  logic                  cfg_a_context,
  input  logic [1:0]            cfg_a_mode,
  input  logic                  cfg_r_context,
  input  logic                  cfg_r_credit,
  input  logic [3:0]            cfg_r_size,
  input  logic [16:0]           cfg_r_count,
  input  logic [15:0]           cfg_r_tail,

  // return accumulator
  output logic                  take_valid,
  output logic [ENTRY_BITS-1:0] take_entry,
  input  logic [16:0]           take_amount,
  input  logic [ENTRIES-1:0]    pending,

  // merge outcome
  output logic                  accept0,
  output logic                  accept1,
  output logic [15:0]           index0,
  output logic [15:0]           index1,
  output logic [36:0]           merged,
  output logic                  clamp_event
);

  localparam logic [1:0] MODE_OPEN = 2'd3;

  // Stage A: arbitration and drain pick
  logic                  conflict;
  logic                  grant0;
  logic                  grant1;
  logic                  turn;
  logic [GROUPS-1:0]     group_pending;
  logic [GROUPS-1:0]     group_lowest;
  logic [ENTRY_BITS-4:0] pick_group;
  logic [7:0]            members;
  logic [7:0]            member_lowest;
  logic [2:0]            pick_member;
  logic                  drain_ready;
  logic [ENTRY_BITS-1:0] drain_entry;
  logic                  drain_found;
  logic                  a_valid;
  logic [ENTRY_BITS-1:0] a_entry;
  logic                  a_paste0;
  logic                  a_paste1;
  logic                  a_config;

  // Stage R: bank read, amount and mode
  logic [1:0]            mode [ENTRIES];
  logic                  a_context;
  logic                  r_clk;
  logic                  r_valid;
  logic [ENTRY_BITS-1:0] r_entry;
  logic                  r_paste0;
  logic                  r_paste1;
  logic                  r_config;
  logic                  r_open;
  logic [16:0]           r_amount;
  logic                  r_merging_hit;
  logic                  r_result_hit;
  logic                  r_written_hit;

  // Stage D: bypass of older results and precomputed operands
  logic [36:0]           bank_word;
  logic [36:0]           base_word;
  logic [3:0]            size_in;
  logic [3:0]            size_out;
  logic [16:0]           full;
  logic [15:0]           mask;
  logic                  credit_write;
  logic                  d_clk;
  logic                  d_valid;
  logic [ENTRY_BITS-1:0] d_entry;
  logic                  d_paste0;
  logic                  d_paste1;
  logic                  d_allow_first;
  logic                  d_allow_second;
  logic                  d_bypass_count;
  logic                  d_bypass_tail;
  logic [16:0]           d_count;
  logic [15:0]           d_tail;
  logic [3:0]            d_size;
  logic [16:0]           d_full;
  logic [15:0]           d_mask;
  logic [16:0]           d_amount;
  logic [16:0]           d_amount_less1;
  logic [16:0]           d_amount_less2;
  logic                  d_amount_zero;
  logic                  d_amount_small;
  logic [18:0]           d_excess;

  // Stage M: merge into the result flop
  logic [16:0]           count_in;
  logic [15:0]           tail_in;
  logic                  count_zero;
  logic                  count_one;
  logic                  credit_one;
  logic                  credit_two;
  logic [16:0]           sum0;
  logic [16:0]           sum1;
  logic [16:0]           sum2;
  logic [18:0]           over;
  logic                  clamp;
  logic                  accept_first;
  logic                  accept_second;
  logic [16:0]           limit1;
  logic [16:0]           limit2;
  logic [16:0]           count_out;
  logic [16:0]           level;
  logic [15:0]           tail_now;
  logic [15:0]           tail_next1;
  logic [15:0]           tail_next2;
  logic [15:0]           tail_out;
  logic                  result_clk;
  logic                  result_valid;
  logic [ENTRY_BITS-1:0] result_entry;
  logic [16:0]           result_count;
  logic [15:0]           result_tail;
  logic [3:0]            result_size;
  logic [36:0]           result_word;

  // Result written at the last edge, which a read at that edge missed
  logic                  written_clk;
  logic                  written_valid;
  logic [ENTRY_BITS-1:0] written_entry;
  logic [36:0]           written_word;

  // Stage W: bank write
  logic                  init_write;

  // Arbitrate the two heads; windows that meet in one bank take turns
  assign conflict = request0 & request1 & ~same_window;
  assign lose0    = conflict & turn;
  assign lose1    = conflict & ~turn;
  assign grant0   = request0 & ~lose0;
  assign grant1   = request1 & ~lose1;

  // Pick the lowest pending entry a cycle ahead of its drain: first the
  // lowest group of eight entries, then the lowest entry in it
  for (genvar group = 0; group < GROUPS; group++) begin : drain_groups
    assign group_pending[group] = |pending[group * 8 +: 8];
  end

  assign group_lowest = group_pending & (~group_pending + 1'b1);

  always_comb begin
    members    = 8'd0;
    pick_group = '0;
    for (int group = 0; group < GROUPS; group++) begin
      members    = members | ({8{group_lowest[group]}} & pending[group * 8 +: 8]);
      pick_group = pick_group | ({(ENTRY_BITS - 3){group_lowest[group]}} & (ENTRY_BITS - 3)'(group));
    end
  end

  assign member_lowest = members & (~members + 8'd1);

  always_comb begin
    pick_member = 3'd0;
    for (int member = 0; member < 8; member++) begin
      pick_member = pick_member | ({3{member_lowest[member]}} & 3'(member));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_ready <= 1'b0;
    end else begin
      drain_ready <= |group_pending;
    end
    drain_entry <= {pick_group, pick_member};
  end

  // Skip the picked entry if stage R took it in the last cycle or takes it
  // in this one, because its pending bit was still set at the pick
  assign drain_found = drain_ready
                     & ~(a_valid & (a_entry == drain_entry))
                     & ~(r_valid & (r_entry == drain_entry));

  always_ff @(posedge clk) begin
    if (rst) begin
      turn    <= 1'b0;
      a_valid <= 1'b0;
    end else begin
      turn    <= turn ^ conflict;
      a_valid <= grant0 | grant1 | drain_found;
    end
  end

  always_ff @(posedge clk) begin
    a_paste0 <= grant0 & request0_paste;
    a_paste1 <= grant1;
    a_config <= grant0 & ~request0_paste;
    if (grant0) begin
      a_entry <= request0_entry;
    end else if (grant1) begin
      a_entry <= request1_entry;
    end else begin
      a_entry <= drain_entry;
    end
  end

  // Read the bank in stage R and write it in stage W; the initialization
  // sweep writes a zero word to every entry
  assign init_write = (init_index >> ENTRY_BITS) == 8'd0;

  cps_rf_credit #(
    .CREDIT_BANKS (CREDIT_BANKS)
  ) u_rf (
    .clk           (clk),
    .read_enable   (a_valid),
    .read_address  (a_entry),
    .read_data     (bank_word),
    .write_enable  (init_busy ? init_write : result_valid),
    .write_address (init_busy ? init_index[ENTRY_BITS-1:0] : result_entry),
    .write_data    (init_busy ? 37'd0 : result_word)
  );

  // Take the accumulator entry
  assign take_valid = a_valid;
  assign take_entry = a_entry;

  // Write the mode of a context write here, so that every later request
  // of the window reads it
  assign a_context = a_config & cfg_a_context;

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (wipe) begin
        mode[entry] <= 2'd0;
      end else if (a_context && a_entry == ENTRY_BITS'(entry)) begin
        mode[entry] <= cfg_a_mode;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      r_valid <= 1'b0;
    end else begin
      r_valid <= a_valid;
    end
  end

  cps_clock_gate u_gate_r (
    .clk         (clk),
    .enable      (a_valid),
    .test_enable (scan_en),
    .gated_clk   (r_clk)
  );

  always_ff @(posedge r_clk) begin
    r_entry  <= a_entry;
    r_paste0 <= a_paste0;
    r_paste1 <= a_paste1;
    r_config <= a_config;
    r_open   <= a_context ? (cfg_a_mode == MODE_OPEN) : (mode[a_entry] == MODE_OPEN);
    r_amount <= take_amount;
  end

  // Find the three results that the bank read misses. In stage D they will
  // be merging, in the result flop and in the written flop.
  always_ff @(posedge r_clk) begin
    r_merging_hit <= r_valid & (r_entry == a_entry);
    r_result_hit  <= d_valid & (d_entry == a_entry);
    r_written_hit <= result_valid & (result_entry == a_entry);
  end

  // Take the word from the newer of the two results in the flops; the
  // result now being merged is bypassed in stage M
  always_comb begin
    if (r_result_hit) begin
      base_word = result_word;
    end else if (r_written_hit) begin
      base_word = written_word;
    end else begin
      base_word = bank_word;
    end
  end

  // Resolve the size, which the merge never changes
  assign size_in  = r_merging_hit ? d_size : base_word[36:33];
  assign size_out = (r_config & cfg_r_context) ? cfg_r_size : size_in;
  assign full     = 17'd64 << size_out;
  assign mask     = 16'(full - 17'd1);

  // Take count and tail from a credit write
  assign credit_write = r_config & cfg_r_credit;

  always_ff @(posedge clk) begin
    if (rst) begin
      d_valid <= 1'b0;
    end else begin
      d_valid <= r_valid;
    end
  end

  cps_clock_gate u_gate_d (
    .clk         (clk),
    .enable      (r_valid),
    .test_enable (scan_en),
    .gated_clk   (d_clk)
  );

  // Precompute the amount minus 0, 1, 2 and minus the FIFO size plus 1
  always_ff @(posedge d_clk) begin
    d_entry        <= r_entry;
    d_paste0       <= r_paste0;
    d_paste1       <= r_paste1;
    d_allow_first  <= (r_paste0 | r_paste1) & r_open;
    d_allow_second <= r_paste0 & r_paste1 & r_open;
    d_bypass_count <= r_merging_hit & ~credit_write;
    d_bypass_tail  <= r_merging_hit & ~credit_write;
    d_count        <= credit_write ? cfg_r_count : base_word[16:0];
    d_tail         <= credit_write ? cfg_r_tail : base_word[32:17];
    d_size         <= size_out;
    d_full         <= full;
    d_mask         <= mask;
    d_amount       <= r_amount;
    d_amount_less1 <= r_amount - 17'd1;
    d_amount_less2 <= r_amount - 17'd2;
    d_amount_zero  <= r_amount == 17'd0;
    d_amount_small <= r_amount <= 17'd1;
    d_excess       <= {2'b00, r_amount} - {2'b00, full} - 19'd1;
  end

  // Bypass the result of the last cycle. The select is kept twice, for
  // count and tail, to halve its load on the merge loop.
  assign count_in = d_bypass_count ? result_count : d_count;
  assign tail_in  = d_bypass_tail ? result_tail : d_tail;

  // Merge: L - k = min(count + amount - k, size - k) for k = 0, 1, 2.
  // The clamp test C + A > F is the same for every k, and it comes before
  // the subtraction, so a surplus return never leaves a credit too many.
  assign sum0 = count_in + d_amount;
  assign sum1 = count_in + d_amount_less1;
  assign sum2 = count_in + d_amount_less2;
  assign over = {2'b00, count_in} + d_excess;
  assign clamp = ~over[18];

  // Decide from the zero tests, not from the sums, to keep the adders out
  // of the decision; a sum is used only when it lies in 0 to the FIFO size
  assign count_zero    = count_in == 17'd0;
  assign count_one     = count_in == 17'd1;
  assign credit_one    = ~(count_zero & d_amount_zero);
  assign credit_two    = ~((count_zero & d_amount_small) | (count_one & d_amount_zero));
  assign accept_first  = d_allow_first & credit_one;
  assign accept_second = d_allow_second & credit_two;

  assign limit1 = {1'b0, d_mask};
  assign limit2 = {1'b0, d_mask[15:1], 1'b0};

  always_comb begin
    if (clamp) begin
      if (accept_second) begin
        count_out = limit2;
      end else if (accept_first) begin
        count_out = limit1;
      end else begin
        count_out = d_full;
      end
    end else begin
      if (accept_second) begin
        count_out = sum2;
      end else if (accept_first) begin
        count_out = sum1;
      end else begin
        count_out = sum0;
      end
    end
  end

  // Advance the tail modulo the FIFO size, which also wraps a written tail
  // and a tail left beyond a smaller size
  assign tail_now   = tail_in & d_mask;
  assign tail_next1 = (tail_in + 16'd1) & d_mask;
  assign tail_next2 = (tail_in + 16'd2) & d_mask;

  always_comb begin
    if (accept_second) begin
      tail_out = tail_next2;
    end else if (accept_first) begin
      tail_out = tail_next1;
    end else begin
      tail_out = tail_now;
    end
  end

  // Decide for each port; port 0 goes first in a shared window
  assign accept0 = d_paste0 & accept_first;
  assign accept1 = d_paste1 & (d_paste0 ? accept_second : accept_first);
  assign index0  = tail_now;
  assign index1  = d_paste0 ? tail_next1 : tail_now;

  // State after a configuration operation, before a port 1 paste
  assign level  = clamp ? d_full : sum0;
  assign merged = {d_size, tail_now, level};

  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid  <= 1'b0;
      written_valid <= 1'b0;
      clamp_event   <= 1'b0;
    end else begin
      result_valid  <= d_valid;
      written_valid <= result_valid;
      clamp_event   <= d_valid & clamp;
    end
  end

  cps_clock_gate u_gate_result (
    .clk         (clk),
    .enable      (d_valid),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_entry <= d_entry;
    result_count <= count_out;
    result_tail  <= tail_out;
    result_size  <= d_size;
  end

  assign result_word = {result_size, result_tail, result_count};

  cps_clock_gate u_gate_written (
    .clk         (clk),
    .enable      (result_valid),
    .test_enable (scan_en),
    .gated_clk   (written_clk)
  );

  always_ff @(posedge written_clk) begin
    written_entry <= result_entry;
    written_word  <= result_word;
  end

endmodule
