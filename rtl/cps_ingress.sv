// Ingress port

module cps_ingress #(
  parameter bit CONFIG_PORT = 1'b0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_n_pin,
  input  logic         live_next,
  input  logic         scan_en,

  // pins
  input  logic         ing_valid,
  input  logic         ing_first,
  output logic         ing_ready,
  input  logic [47:0]  ing_hdr,
  input  logic [287:0] ing_data,

  // head of the header queue
  output logic         hdr_valid,
  input  logic         hdr_pop,
  output logic [1:0]   hdr_kind,
  output logic [7:0]   hdr_window,
  output logic [15:0]  hdr_tag,
  output logic [6:0]   hdr_slot,

  // slot allocation in the staging
  input  logic [6:0]   free_slot,
  input  logic         free_slot_valid,
  input  logic [7:0]   free_slots,
  output logic         slot_take,

  // a first beat that waits for a slot after its header has gone
  output logic         slot_take_parked,
  output logic         dec_parked,

  // beats to the staging, one stage ahead of its write register
  output logic         beat_valid,
  output logic         beat_second,
  output logic [6:0]   beat_slot,
  output logic [255:0] beat_data,
  output logic [31:0]  beat_check,
  output logic         close_valid,
  output logic [6:0]   close_slot,
  output logic         close_poison,
  output logic         close_broken,

  // configuration packets
  output logic         packet_first,
  output logic         packet_last,
  output logic         packet_clean,
  input  logic         packet_accept,
  input  logic [7:0]   packet_window,
  input  logic         packet_busy,

  // status events
  output logic [2:0]   corrected_words,
  output logic [2:0]   uncorrectable_words,
  output logic         framing_error
);

  localparam logic [1:0] KIND_PASTE = 2'd0;
  localparam logic [1:0] KIND_CONFIG = 2'd1;
  localparam logic [1:0] KIND_REJECT = 2'd2;
  localparam int QUEUE_DEPTH = 4;

  // Pin flops. They hold a first beat that finds no free slot, which only
  // a beat let in on the chance of a second beat can do (see ready below).
  // Its header goes on at once, and its beat follows when a slot frees.
  logic         valid_q;
  logic         first_q;
  logic [47:0]  hdr_q;
  logic [287:0] data_q;
  logic         ready_q;
  logic         ready_d;
  logic         ready_next;
  logic         hope_q;
  logic         hope_next;
  logic         park;
  logic         pin_clk;

  cps_clock_gate u_pin_gate (
    .clk         (clk),
    .enable      (!park),
    .test_enable (scan_en),
    .gated_clk   (pin_clk)
  );

  always_ff @(posedge pin_clk) begin
    valid_q <= ing_valid;
    first_q <= ing_first;
    hdr_q <= ing_hdr;
    data_q <= ing_data;
  end

  // The ready flop clears at the first edge that samples the reset pin
  always_ff @(posedge clk) begin
    if (!rst_n_pin) begin
      ready_q <= 1'b0;
      ready_d <= 1'b0;
      hope_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
      hope_q <= hope_next;
      if (!park) begin
        ready_d <= ready_q;
      end
    end
  end

  assign ing_ready = ready_q;

  // Framing
  logic       open_q;
  logic [6:0] open_slot_q;
  logic       open_config_q;
  logic       transfer;
  logic       parked_q;
  logic       header_take;
  logic       take_first;
  logic       take_second;
  logic       drop_second;
  logic       breaks_line;
  logic       is_paste;
  logic       is_config;

  assign transfer = valid_q & ready_d;
  assign header_take = transfer & first_q & !parked_q;
  assign park = transfer & first_q & !free_slot_valid;
  assign take_first = transfer & first_q & free_slot_valid;
  assign take_second = transfer & !first_q & open_q;
  assign drop_second = transfer & !first_q & !open_q;
  assign breaks_line = header_take & open_q;
  assign is_paste = hdr_q[3:0] == 4'd1;
  assign is_config = CONFIG_PORT && hdr_q[3:0] == 4'd2;

  always_ff @(posedge clk) begin
    if (rst) begin
      open_q <= 1'b0;
      open_config_q <= 1'b0;
    end else if (header_take) begin
      open_q <= 1'b1;
      open_config_q <= is_config;
    end else if (take_second) begin
      open_q <= 1'b0;
      open_config_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take_first) begin
      open_slot_q <= free_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      parked_q <= 1'b0;
    end else begin
      parked_q <= park;
    end
  end

  assign slot_take = take_first;

  // Check and correct the four words
  logic [255:0] fixed_data;
  logic [31:0]  fixed_check;
  logic [3:0]   fixed_corrected;
  logic [3:0]   fixed_uncorrectable;

  for (genvar j = 0; j < 4; j++) begin : g_word
    logic [7:0] computed;

    cps_secded_enc u_enc (
      .data  (data_q[72*j +: 64]),
      .check (computed)
    );

    cps_secded_dec u_dec (
      .data          (data_q[72*j +: 64]),
      .check         (data_q[72*j+64 +: 8]),
      .syndrome      (data_q[72*j+64 +: 8] ^ computed),
      .data_out      (fixed_data[64*j +: 64]),
      .check_out     (fixed_check[8*j +: 8]),
      .corrected     (fixed_corrected[j]),
      .uncorrectable (fixed_uncorrectable[j])
    );
  end

  // Decoded beat register
  logic       keep_beat;
  logic       beat_clk;
  logic       d_break_q;
  logic [6:0] d_break_slot_q;
  logic       d_break_config_q;
  logic       d_config_q;
  logic       d_drop_q;
  logic [3:0] d_corrected_q;
  logic [3:0] d_uncorrectable_q;
  logic       line_poison_q;
  logic       beat_poison;

  assign keep_beat = take_first | take_second;

  cps_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (keep_beat),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= fixed_data;
    beat_check <= fixed_check;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
      beat_second <= 1'b0;
      d_break_q <= 1'b0;
      d_break_config_q <= 1'b0;
      d_config_q <= 1'b0;
      d_drop_q <= 1'b0;
    end else begin
      beat_valid <= keep_beat;
      beat_second <= take_second;
      d_break_q <= breaks_line;
      d_break_config_q <= breaks_line & open_config_q;
      d_config_q <= take_first ? is_config : open_config_q;
      d_drop_q <= drop_second;
    end
  end

  always_ff @(posedge clk) begin
    beat_slot <= take_first ? free_slot : open_slot_q;
    d_break_slot_q <= open_slot_q;
    d_corrected_q <= fixed_corrected;
    d_uncorrectable_q <= fixed_uncorrectable;
  end

  // Track the poison of the line whose beats are in the register
  assign beat_poison = |d_uncorrectable_q;

  always_ff @(posedge clk) begin
    if (beat_valid & !beat_second) begin
      line_poison_q <= beat_poison;
    end
  end

  // Close a line on its second beat, or when a first beat breaks it
  assign close_valid = (beat_valid & beat_second) | d_break_q;
  assign close_slot = d_break_q ? d_break_slot_q : beat_slot;
  assign close_poison = d_break_q | line_poison_q | beat_poison;
  assign close_broken = d_break_q;

  // Events
  logic [3:0] counted_corrected;
  logic [3:0] counted_uncorrectable;

  assign counted_corrected = d_corrected_q & {4{beat_valid}};
  assign counted_uncorrectable = d_uncorrectable_q & {4{beat_valid}};
  assign corrected_words = 3'(counted_corrected[0]) + 3'(counted_corrected[1])
                         + 3'(counted_corrected[2]) + 3'(counted_corrected[3]);
  assign uncorrectable_words = 3'(counted_uncorrectable[0]) + 3'(counted_uncorrectable[1])
                             + 3'(counted_uncorrectable[2]) + 3'(counted_uncorrectable[3]);
  assign framing_error = d_drop_q | d_break_q;

  // A configuration packet is decided when its second beat is in the
  // register, or when a first beat breaks it
  assign packet_first = beat_valid & !beat_second & d_config_q;
  assign packet_last = (beat_valid & beat_second & d_config_q) | d_break_config_q;
  assign packet_clean = beat_valid & beat_second & !line_poison_q & !beat_poison;

  // Header queue
  logic [1:0]  queue_kind_q [QUEUE_DEPTH];
  logic [7:0]  queue_window_q [QUEUE_DEPTH];
  logic [15:0] queue_tag_q [QUEUE_DEPTH];
  logic [6:0]  queue_slot_q [QUEUE_DEPTH];
  logic        queue_pending_q [QUEUE_DEPTH];
  logic        queue_missing_q [QUEUE_DEPTH];
  logic [1:0]  head_q;
  logic [1:0]  tail_q;
  logic [2:0]  count_q;
  logic [1:0]  pending_q;
  logic [1:0]  broken_entry_q;
  logic [1:0]  decided_entry;
  logic [1:0]  parked_entry_q;
  logic        parked_queued_q;
  logic        popped_missing;
  logic        unpark;
  logic        head_fixed;
  logic [6:0]  head_slot;
  logic [3:0]  missing_stage_q;
  logic [1:0]  new_kind;
  logic        bypass;
  logic        push;
  logic        pop;
  logic [1:0]  packet_kind;

  assign new_kind = is_paste ? KIND_PASTE : (is_config ? KIND_CONFIG : KIND_REJECT);
  assign packet_kind = packet_accept ? KIND_CONFIG : KIND_REJECT;

  // Offer a new header at once when the queue is empty. A configuration
  // header waits in the queue until its packet is decided.
  assign bypass = count_q == 3'd0 & header_take & !is_config;

  always_comb begin
    if (count_q == 3'd0) begin
      hdr_valid = bypass;
      hdr_kind = new_kind;
      hdr_window = hdr_q[11:4];
      hdr_tag = hdr_q[27:12];
      hdr_slot = free_slot;
    end else if (queue_pending_q[head_q]) begin
      hdr_valid = packet_last;
      hdr_kind = packet_kind;
      hdr_window = packet_window;
      hdr_tag = queue_tag_q[head_q];
      hdr_slot = head_slot;
    end else begin
      hdr_valid = 1'b1;
      hdr_kind = queue_kind_q[head_q];
      hdr_window = queue_window_q[head_q];
      hdr_tag = queue_tag_q[head_q];
      hdr_slot = head_slot;
    end
  end

  assign pop = hdr_valid & hdr_pop & count_q != 3'd0;
  assign push = header_take & !(bypass & hdr_pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      head_q <= '0;
      tail_q <= '0;
      count_q <= '0;
    end else begin
      head_q <= head_q + 2'(pop);
      tail_q <= tail_q + 2'(push);
      count_q <= count_q + 3'(push) - 3'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      queue_kind_q[tail_q] <= new_kind;
      queue_window_q[tail_q] <= hdr_q[11:4];
      queue_tag_q[tail_q] <= hdr_q[27:12];
      queue_slot_q[tail_q] <= free_slot;
    end
    if (unpark & parked_queued_q) begin
      queue_slot_q[parked_entry_q] <= free_slot;
    end
    if (packet_last) begin
      queue_kind_q[decided_entry] <= packet_kind;
      queue_window_q[decided_entry] <= packet_window;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        queue_pending_q[i] <= 1'b0;
        queue_missing_q[i] <= 1'b0;
      end
    end else begin
      if (packet_last) begin
        queue_pending_q[decided_entry] <= 1'b0;
      end
      if (unpark & parked_queued_q) begin
        queue_missing_q[parked_entry_q] <= 1'b0;
      end
      if (push) begin
        queue_pending_q[tail_q] <= is_config;
        queue_missing_q[tail_q] <= park;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_q <= '0;
    end else if (push & is_config) begin
      pending_q <= tail_q;
    end
  end

  // A configuration header that breaks a packet is queued at the edge that
  // marks the break, so the break is decided on the entry pending before it
  always_ff @(posedge clk) begin
    broken_entry_q <= pending_q;
  end

  assign decided_entry = d_break_config_q ? broken_entry_q : pending_q;

  // Remember where the header of a parked beat went, to give it its slot
  always_ff @(posedge clk) begin
    if (rst) begin
      parked_queued_q <= 1'b0;
    end else if (header_take & park) begin
      parked_queued_q <= push;
    end else if (unpark | (pop & head_q == parked_entry_q)) begin
      parked_queued_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (header_take & park) begin
      parked_entry_q <= tail_q;
    end
  end

  // A parked beat that takes its slot while its header still waits gives
  // the header that slot, also when the header leaves in the same cycle
  assign unpark = take_first & parked_q;
  assign head_fixed = unpark & parked_queued_q & head_q == parked_entry_q;
  assign head_slot = head_fixed ? free_slot : queue_slot_q[head_q];
  assign slot_take_parked = unpark & !parked_queued_q;

  // Mark the decision of a header that left without its slot. The credit
  // engine decides a header four cycles after it takes it.
  assign popped_missing = (bypass & hdr_pop & park) | (pop & queue_missing_q[head_q] & !head_fixed);

  always_ff @(posedge clk) begin
    if (rst) begin
      missing_stage_q <= '0;
    end else begin
      missing_stage_q <= {missing_stage_q[2:0], popped_missing};
    end
  end

  assign dec_parked = missing_stage_q[3];

  // Ready for the next cycle. A first beat now in the pin flops and one at
  // the pins in this cycle may still take a slot and a queue entry, and the
  // beat of the next cycle must find one left. Pops are left out, so the
  // engine's choice does not reach the ready flop. Port 0 also stops once a
  // configuration packet is complete, until the packet has been carried
  // out, so that at most two packets are held.
  logic [7:0] slots_needed;
  logic [2:0] entries_needed;
  logic       packet_stop;
  logic       slot_sure;
  logic       queue_sure;

  assign slots_needed = 8'd1 + 8'(take_first | park) + 8'(ready_q);
  assign entries_needed = 3'd1 + 3'(header_take) + 3'(ready_q);
  assign slot_sure = free_slots >= slots_needed;
  assign queue_sure = count_q + entries_needed <= 3'(QUEUE_DEPTH);
  assign packet_stop = CONFIG_PORT && ((take_second & open_config_q) | packet_last | packet_busy);

  // With no slot to spare, a line that waits for its second beat still
  // gets ready for one cycle, followed by one without. Should a first beat
  // come instead and find no slot, it waits in the pin flops, which the
  // cycle without ready keeps free of a new beat.
  assign hope_next = !slot_sure & (open_q | header_take) & !take_second & !hope_q & !park;

  // A beat that breaks a line is followed by a cycle without ready, which
  // bounds the staging's write queue
  assign ready_next = live_next & queue_sure & !packet_stop & !park & !breaks_line & (slot_sure | hope_next);

endmodule
