// Line staging

module cps_staging #(
  parameter bit REPLY_PORT = 1'b0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // beats from the ingress
  input  logic         beat_valid,
  input  logic         beat_second,
  input  logic [6:0]   beat_slot,
  input  logic [255:0] beat_data,
  input  logic [31:0]  beat_check,
  input  logic         close_valid,
  input  logic [6:0]   close_slot,
  input  logic         close_poison,
  input  logic         close_broken,

  // slot allocation
  output logic [6:0]   free_slot,
  output logic         free_slot_valid,
  output logic [7:0]   free_slots,
  input  logic         slot_take,
  input  logic         slot_take_parked,
  input  logic         dec_parked,

  // check bit error mask
  input  logic         mask_load,
  input  logic [7:0]   mask,

  // decisions of the credit engine
  input  logic         dec_valid,
  input  logic         dec_accept,
  input  logic [1:0]   dec_kind,
  input  logic [6:0]   dec_slot,
  input  logic [7:0]   dec_window,
  input  logic [15:0]  dec_index,
  input  logic         dec_hold,

  // read reply line
  input  logic         reply_release,
  input  logic [6:0]   reply_slot,
  input  logic [63:0]  reply_value,
  input  logic [7:0]   reply_check,
  input  logic [47:0]  reply_address,
  input  logic [7:0]   reply_target,
  output logic         reply_done,
  output logic         reply_wait,

  // crossbar
  input  logic         phase,
  input  logic         pair_now,
  input  logic         pair_port_now,
  output logic [1:0]   line_ready,

  // context copy
  output logic         context_read,
  output logic [7:0]   context_window,
  input  logic [41:0]  context_base,
  input  logic [7:0]   context_target,

  // beats and commands to the push ports
  output logic         out_valid,
  output logic         out_second,
  output logic         out_port,
  output logic [287:0] out_data,
  output logic         line_valid,
  output logic         line_port,
  output logic [59:0]  line_cmd,

  // status events
  output logic [2:0]   corrected_words,
  output logic [2:0]   uncorrectable_words
);

  localparam logic [1:0] KIND_PASTE = 2'd0;
  localparam logic [1:0] KIND_CONFIG = 2'd1;

  typedef enum logic [2:0] {
    SLOT_FREE,
    SLOT_OPEN,
    SLOT_OPEN_TAKEN,
    SLOT_OPEN_DROPPED,
    SLOT_DONE,
    SLOT_READY,
    SLOT_PAIRED,
    SLOT_HOLD
  } slot_state_t;

  // Write register beside the macros
  logic         write_valid_q;
  logic         write_second_q;
  logic [6:0]   write_slot_q;
  logic [255:0] write_data_q;
  logic [31:0]  write_check_q;
  logic         write_close_q;
  logic [6:0]   write_close_slot_q;
  logic         write_close_poison_q;
  logic         write_close_broken_q;
  logic [31:0]  first_check_q;
  logic         mask_pending_q;
  logic [7:0]   mask_q;
  logic         write_clk;
  logic         mask_now;

  assign mask_now = mask_pending_q & beat_valid & !beat_second;

  cps_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (beat_valid),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  // The pending mask goes into the check bits of word 0 of the next first beat
  always_ff @(posedge write_clk) begin
    write_data_q <= beat_data;
    write_check_q <= {beat_check[31:8], beat_check[7:0] ^ (mask_now ? mask_q : 8'h00)};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid_q <= 1'b0;
      write_close_q <= 1'b0;
      mask_pending_q <= 1'b0;
    end else begin
      write_valid_q <= beat_valid;
      write_close_q <= close_valid;
      if (mask_load) begin
        mask_pending_q <= 1'b1;
      end else if (mask_now) begin
        mask_pending_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    write_second_q <= beat_second;
    write_slot_q <= beat_slot;
    write_close_slot_q <= close_slot;
    write_close_poison_q <= close_poison;
    write_close_broken_q <= close_broken;
    if (mask_load) begin
      mask_q <= mask;
    end
  end

  // Hold the check bits of a first beat until the line closes
  always_ff @(posedge clk) begin
    if (write_valid_q & !write_second_q) begin
      first_check_q <= write_check_q;
    end
  end

  // Line start. A paired line always starts in the second cycle of its
  // frame: its check word is read in cycle c, beat 0 in c + 1 and beat 1 in
  // c + 2. Reads take the macros first, and the writes of the ingress wait
  // for a free macro in the write queue below.
  logic       pair_valid_q;
  logic       pair_port_q;
  logic [6:0] pair_slot_q;
  logic       start;
  logic       pick;
  logic [6:0] pick_slot;
  logic [6:0] head_q [2];
  logic [6:0] tail_q [2];
  logic [1:0] listed_q;

  assign start = !phase & pair_valid_q;
  assign pick = !phase & pair_now;
  assign pick_slot = head_q[pair_port_now];
  assign line_ready = listed_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      pair_valid_q <= 1'b0;
    end else if (!phase) begin
      pair_valid_q <= pair_now;
    end
  end

  always_ff @(posedge clk) begin
    if (!phase) begin
      pair_port_q <= pair_port_now;
      pair_slot_q <= pick_slot;
    end
  end

  logic         read_first_q;
  logic         read_second_q;
  logic [6:0]   read_slot_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_first_q <= 1'b0;
      read_second_q <= 1'b0;
    end else begin
      read_first_q <= start;
      read_second_q <= read_first_q;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      read_slot_q <= pair_slot_q;
    end
  end

  // Write queue. Sources 0 and 1 are the queue entries, oldest first, and
  // source 2 is the write register. Each cycle the oldest beat whose macro
  // is not read is written, and the close of the oldest unfinished source
  // writes the check macro once its own beat is in and no read needs it.
  // Two entries suffice, because the ingress leaves a cycle free after a
  // broken line.
  logic         source_beat [3];
  logic         source_second [3];
  logic [6:0]   source_slot [3];
  logic [255:0] source_data [3];
  logic         source_close [3];
  logic [6:0]   source_close_slot [3];
  logic [63:0]  source_close_word [3];
  logic         source_close_poison [3];
  logic         source_close_broken [3];
  logic         older_beat_q;
  logic         older_second_q;
  logic [6:0]   older_slot_q;
  logic [255:0] older_data_q;
  logic         older_close_q;
  logic [6:0]   older_close_slot_q;
  logic [63:0]  older_close_word_q;
  logic         older_close_poison_q;
  logic         older_close_broken_q;
  logic         newer_beat_q;
  logic         newer_second_q;
  logic [6:0]   newer_slot_q;
  logic [255:0] newer_data_q;
  logic         newer_close_q;
  logic [6:0]   newer_close_slot_q;
  logic [63:0]  newer_close_word_q;
  logic         newer_close_poison_q;
  logic         newer_close_broken_q;

  assign source_beat[0] = older_beat_q;
  assign source_second[0] = older_second_q;
  assign source_slot[0] = older_slot_q;
  assign source_data[0] = older_data_q;
  assign source_close[0] = older_close_q;
  assign source_close_slot[0] = older_close_slot_q;
  assign source_close_word[0] = older_close_word_q;
  assign source_close_poison[0] = older_close_poison_q;
  assign source_close_broken[0] = older_close_broken_q;

  assign source_beat[1] = newer_beat_q;
  assign source_second[1] = newer_second_q;
  assign source_slot[1] = newer_slot_q;
  assign source_data[1] = newer_data_q;
  assign source_close[1] = newer_close_q;
  assign source_close_slot[1] = newer_close_slot_q;
  assign source_close_word[1] = newer_close_word_q;
  assign source_close_poison[1] = newer_close_poison_q;
  assign source_close_broken[1] = newer_close_broken_q;

  assign source_beat[2] = write_valid_q;
  assign source_second[2] = write_second_q;
  assign source_slot[2] = write_slot_q;
  assign source_data[2] = write_data_q;
  assign source_close[2] = write_close_q;
  assign source_close_slot[2] = write_close_slot_q;
  assign source_close_word[2] = {write_close_broken_q ? 32'h0 : write_check_q, first_check_q};
  assign source_close_poison[2] = write_close_poison_q;
  assign source_close_broken[2] = write_close_broken_q;

  // Pick the beat to write
  logic [2:0] beat_free;
  logic [2:0] beat_left;
  logic [1:0] beat_pick;
  logic       beat_write;

  for (genvar k = 0; k < 3; k++) begin : g_beat_free
    logic row_read;

    assign row_read = source_second[k] ? read_second_q : read_first_q;
    assign beat_free[k] = source_beat[k] & !(row_read & read_slot_q[6] == source_slot[k][6]);
  end

  assign beat_write = |beat_free;
  assign beat_pick = beat_free[0] ? 2'd0 : (beat_free[1] ? 2'd1 : 2'd2);

  for (genvar k = 0; k < 3; k++) begin : g_beat_left
    assign beat_left[k] = source_beat[k] & !(beat_write & beat_pick == 2'(k));
  end

  // Pick the close to write
  logic [1:0] unfinished;
  logic [2:0] close_left;
  logic [2:0] left;
  logic [1:0] close_pick;
  logic       close_write;

  for (genvar k = 0; k < 2; k++) begin : g_unfinished
    assign unfinished[k] = beat_left[k] | source_close[k];
  end

  assign close_pick = unfinished[0] ? 2'd0 : (unfinished[1] ? 2'd1 : 2'd2);
  assign close_write = source_close[close_pick] & !beat_left[close_pick] & !start;

  for (genvar k = 0; k < 3; k++) begin : g_left
    assign close_left[k] = source_close[k] & !(close_write & close_pick == 2'(k));
    assign left[k] = beat_left[k] | close_left[k];
  end

  // Keep what is left, oldest first. Entry 1 only ever loads the write
  // register, and entry 0 loads entry 1 or the write register.
  logic load_older;
  logic load_newer;
  logic older_from_newer;
  logic older_clk;
  logic newer_clk;

  assign older_from_newer = left[1];
  assign load_older = !left[0] & (left[1] | left[2]);
  assign load_newer = left[2] & (left[0] ^ left[1]);

  always_ff @(posedge clk) begin
    if (rst) begin
      older_beat_q <= 1'b0;
      older_close_q <= 1'b0;
      newer_beat_q <= 1'b0;
      newer_close_q <= 1'b0;
    end else begin
      if (left[0]) begin
        older_beat_q <= beat_left[0];
        older_close_q <= close_left[0];
      end else if (left[1]) begin
        older_beat_q <= beat_left[1];
        older_close_q <= close_left[1];
      end else begin
        older_beat_q <= beat_left[2];
        older_close_q <= close_left[2];
      end
      if (left[0] & left[1]) begin
        newer_beat_q <= beat_left[1];
        newer_close_q <= close_left[1];
      end else begin
        newer_beat_q <= load_newer & beat_left[2];
        newer_close_q <= load_newer & close_left[2];
      end
    end
  end

  cps_clock_gate u_older_gate (
    .clk         (clk),
    .enable      (load_older),
    .test_enable (scan_en),
    .gated_clk   (older_clk)
  );

  cps_clock_gate u_newer_gate (
    .clk         (clk),
    .enable      (load_newer),
    .test_enable (scan_en),
    .gated_clk   (newer_clk)
  );

  always_ff @(posedge older_clk) begin
    older_second_q <= older_from_newer ? newer_second_q : write_second_q;
    older_slot_q <= older_from_newer ? newer_slot_q : write_slot_q;
    older_data_q <= older_from_newer ? newer_data_q : write_data_q;
    older_close_slot_q <= older_from_newer ? newer_close_slot_q : write_close_slot_q;
    older_close_word_q <= older_from_newer ? newer_close_word_q : source_close_word[2];
    older_close_poison_q <= older_from_newer ? newer_close_poison_q : write_close_poison_q;
    older_close_broken_q <= older_from_newer ? newer_close_broken_q : write_close_broken_q;
  end

  always_ff @(posedge newer_clk) begin
    newer_second_q <= write_second_q;
    newer_slot_q <= write_slot_q;
    newer_data_q <= write_data_q;
    newer_close_slot_q <= write_close_slot_q;
    newer_close_word_q <= source_close_word[2];
    newer_close_poison_q <= write_close_poison_q;
    newer_close_broken_q <= write_close_broken_q;
  end

  // Close of a line, once its check word is written
  logic       line_close;
  logic [6:0] line_close_slot;
  logic       line_close_poison;
  logic       line_close_broken;

  assign line_close = close_write;
  assign line_close_slot = source_close_slot[close_pick];
  assign line_close_poison = source_close_poison[close_pick];
  assign line_close_broken = source_close_broken[close_pick];

  // Check macro: the close of a line, or the check word of a start
  logic        check_enable;
  logic [6:0]  check_address;
  logic [63:0] check_read_data;

  assign check_enable = close_write | start;
  assign check_address = close_write ? line_close_slot : pair_slot_q;

  cps_sram_128x64 u_check (
    .clk        (clk),
    .enable     (check_enable),
    .write      (close_write),
    .address    (check_address),
    .write_data (source_close_word[close_pick]),
    .read_data  (check_read_data)
  );

  // Data macros, row b holding beat b, split by slot number
  logic [255:0] row_data [2][2];
  logic [6:0]   beat_slot_now;
  logic         beat_second_now;

  assign beat_slot_now = source_slot[beat_pick];
  assign beat_second_now = source_second[beat_pick];

  for (genvar row = 0; row < 2; row++) begin : g_row
    for (genvar half = 0; half < 2; half++) begin : g_half
      logic writes;
      logic reads;

      assign writes = beat_write & (beat_second_now == (row == 1)) & (beat_slot_now[6] == (half == 1));
      assign reads = (row == 0 ? read_first_q : read_second_q) & (read_slot_q[6] == (half == 1));

      cps_sram_64x256 u_data (
        .clk        (clk),
        .enable     (writes | reads),
        .write      (writes),
        .address    (writes ? beat_slot_now[5:0] : read_slot_q[5:0]),
        .write_data (source_data[beat_pick]),
        .read_data  (row_data[row][half])
      );
    end
  end

  // Register the macro outputs
  logic         macro_valid_q;
  logic         macro_second_q;
  logic         macro_half_q;
  logic         check_loaded_q;
  logic [63:0]  line_check_q;
  logic         check_clk;
  logic         raw_valid_q;
  logic         raw_second_q;
  logic         raw_port_q;
  logic         raw_broken_q;
  logic         raw_reply_q;
  logic [255:0] raw_data_q;
  logic [31:0]  raw_check_q;
  logic         raw_clk;
  logic         tag_port_q;
  logic         tag_broken_q;
  logic         tag_reply_q;
  logic         meta_port_q;
  logic         meta_broken_q;
  logic         meta_reply_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      macro_valid_q <= 1'b0;
      check_loaded_q <= 1'b0;
      raw_valid_q <= 1'b0;
    end else begin
      macro_valid_q <= read_first_q | read_second_q;
      check_loaded_q <= start;
      raw_valid_q <= macro_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    macro_second_q <= read_second_q;
    macro_half_q <= read_slot_q[6];
  end

  cps_clock_gate u_check_gate (
    .clk         (clk),
    .enable      (check_loaded_q),
    .test_enable (scan_en),
    .gated_clk   (check_clk)
  );

  always_ff @(posedge check_clk) begin
    line_check_q <= check_read_data;
  end

  // Take the line tags as beat 0 is read
  always_ff @(posedge clk) begin
    if (read_first_q) begin
      tag_port_q <= meta_port_q;
      tag_broken_q <= meta_broken_q;
      tag_reply_q <= meta_reply_q;
    end
  end

  cps_clock_gate u_raw_gate (
    .clk         (clk),
    .enable      (macro_valid_q),
    .test_enable (scan_en),
    .gated_clk   (raw_clk)
  );

  // Form the syndromes before the register, so that only the correction
  // lies between it and the push line buffers
  logic [255:0] macro_beat;
  logic [31:0]  macro_check;
  logic [31:0]  macro_syndrome;
  logic [31:0]  raw_syndrome_q;

  assign macro_beat = row_data[macro_second_q][macro_half_q];
  assign macro_check = macro_second_q ? line_check_q[63:32] : line_check_q[31:0];

  for (genvar j = 0; j < 4; j++) begin : g_syndrome
    logic [7:0] computed;

    cps_secded_enc u_enc (
      .data  (macro_beat[64*j +: 64]),
      .check (computed)
    );

    assign macro_syndrome[8*j +: 8] = macro_check[8*j +: 8] ^ computed;
  end

  always_ff @(posedge raw_clk) begin
    raw_data_q <= macro_beat;
    raw_check_q <= macro_check;
    raw_syndrome_q <= macro_syndrome;
  end

  always_ff @(posedge clk) begin
    raw_second_q <= macro_second_q;
    raw_port_q <= tag_port_q;
    raw_broken_q <= tag_broken_q;
    raw_reply_q <= tag_reply_q;
  end

  // Recheck and correct the words read
  logic [255:0] fixed_data;
  logic [31:0]  fixed_check;
  logic [3:0]   fixed_corrected;
  logic [3:0]   fixed_uncorrectable;
  logic         ignore_errors;
  logic [287:0] fixed_beat;
  logic [287:0] reply_beat;

  for (genvar j = 0; j < 4; j++) begin : g_word
    cps_secded_dec u_dec (
      .data          (raw_data_q[64*j +: 64]),
      .check         (raw_check_q[8*j +: 8]),
      .syndrome      (raw_syndrome_q[8*j +: 8]),
      .data_out      (fixed_data[64*j +: 64]),
      .check_out     (fixed_check[8*j +: 8]),
      .corrected     (fixed_corrected[j]),
      .uncorrectable (fixed_uncorrectable[j])
    );
    assign fixed_beat[72*j +: 72] = {fixed_check[8*j +: 8], fixed_data[64*j +: 64]};
  end

  // A reply line carries its value in word 0 and zeros elsewhere. The
  // missing beat of a broken line is pushed as read, without counting its
  // errors. The corrected beat goes straight to the push line buffers.
  logic [3:0] counted_corrected;
  logic [3:0] counted_uncorrectable;
  logic       out_poison;
  logic       line_errors_q;

  assign reply_beat = raw_second_q ? 288'h0 : {216'h0, reply_check, reply_value};
  assign ignore_errors = !raw_valid_q | raw_reply_q | (raw_second_q & raw_broken_q);
  assign counted_corrected = fixed_corrected & {4{!ignore_errors}};
  assign counted_uncorrectable = fixed_uncorrectable & {4{!ignore_errors}};

  assign out_valid = raw_valid_q;
  assign out_second = raw_second_q;
  assign out_port = raw_port_q;
  assign out_data = raw_reply_q ? reply_beat : fixed_beat;
  assign out_poison = |counted_uncorrectable;

  // Gather the read errors of a line for its command
  always_ff @(posedge clk) begin
    if (raw_valid_q & !raw_second_q) begin
      line_errors_q <= out_poison;
    end else if (raw_valid_q & raw_second_q) begin
      line_errors_q <= line_errors_q | out_poison;
    end
  end

  assign reply_done = raw_valid_q & raw_second_q & raw_reply_q;

  // Register the counts before they cross to the status counters
  always_ff @(posedge clk) begin
    if (rst) begin
      corrected_words <= '0;
      uncorrectable_words <= '0;
    end else begin
      corrected_words <= 3'(counted_corrected[0]) + 3'(counted_corrected[1])
                       + 3'(counted_corrected[2]) + 3'(counted_corrected[3]);
      uncorrectable_words <= 3'(counted_uncorrectable[0]) + 3'(counted_uncorrectable[1])
                           + 3'(counted_uncorrectable[2]) + 3'(counted_uncorrectable[3]);
    end
  end

  // Decisions. A line whose header left before it had a slot gets its
  // decision once both are known: at once if its slot came first, else in
  // the first cycle after its slot take without another decision or a reply
  // release.
  logic        decision_valid;
  logic        decision_accept;
  logic [1:0]  decision_kind;
  logic [6:0]  decision_slot;
  logic [7:0]  decision_window;
  logic [15:0] decision_index;
  logic        decision_hold;
  logic        parked_decision_q;
  logic        parked_accept_q;
  logic [1:0]  parked_kind_q;
  logic [7:0]  parked_window_q;
  logic [15:0] parked_index_q;
  logic        parked_slot_valid_q;
  logic [6:0]  parked_slot_q;
  logic        apply_direct;
  logic        apply_stored;
  logic        store_parked;

  assign apply_direct = dec_valid & dec_parked & parked_slot_valid_q;
  assign store_parked = dec_valid & dec_parked & !parked_slot_valid_q;
  assign apply_stored = parked_decision_q & parked_slot_valid_q & !dec_valid & !(REPLY_PORT && reply_release);

  always_ff @(posedge clk) begin
    if (rst) begin
      parked_decision_q <= 1'b0;
      parked_slot_valid_q <= 1'b0;
    end else begin
      if (store_parked) begin
        parked_decision_q <= 1'b1;
      end else if (apply_stored) begin
        parked_decision_q <= 1'b0;
      end
      if (apply_direct | apply_stored) begin
        parked_slot_valid_q <= 1'b0;
      end else if (slot_take_parked) begin
        parked_slot_valid_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (store_parked) begin
      parked_accept_q <= dec_accept;
      parked_kind_q <= dec_kind;
      parked_window_q <= dec_window;
      parked_index_q <= dec_index;
    end
    if (slot_take_parked) begin
      parked_slot_q <= free_slot;
    end
  end

  assign decision_valid = (dec_valid & !dec_parked) | apply_direct | apply_stored;
  assign decision_accept = apply_stored ? parked_accept_q : dec_accept;
  assign decision_kind = apply_stored ? parked_kind_q : dec_kind;
  assign decision_slot = (apply_direct | apply_stored) ? parked_slot_q : dec_slot;
  assign decision_window = apply_stored ? parked_window_q : dec_window;
  assign decision_index = apply_stored ? parked_index_q : dec_index;
  assign decision_hold = !apply_stored & dec_hold;

  // Slot state and metadata
  slot_state_t  state_q [128];
  logic [7:0]   window_q [128];
  logic [15:0]  index_q [128];
  logic         poison_q [128];
  logic         broken_q [128];
  logic [127:0] free_vector;
  logic [127:0] ready_by_close;
  logic [127:0] ready_by_other;
  logic [127:0] ready_port;
  logic [127:0] link_hits [2];
  logic [6:0]   next_q [128];
  logic [127:0] take_hits;
  logic [127:0] close_hits;
  logic [127:0] dec_hits;
  logic [127:0] release_hits;
  logic [127:0] pick_hits;
  logic [127:0] pair_hits;
  logic         dec_take;
  logic         dec_keep;
  logic [15:0]  record_index;
  logic         reply_armed_q;
  logic [6:0]   reply_slot_q;
  logic [127:0] kept_hits;
  logic [127:0] keep_open;
  logic         kept_q;
  logic [6:0]   kept_slot_q;

  assign dec_take = decision_kind == KIND_PASTE & decision_accept;
  assign dec_keep = REPLY_PORT && decision_kind == KIND_CONFIG && decision_hold;

  // A reply is pushed on the port that bit 0 of its address selects. It is
  // never released in a cycle with a decision, so the two share one bus.
  assign record_index = reply_release ? {15'h0, reply_address[0]} : decision_index;

  cps_decoder u_take_hits (
    .enable (slot_take),
    .index  (free_slot),
    .hits   (take_hits)
  );

  cps_decoder u_close_hits (
    .enable (line_close),
    .index  (line_close_slot),
    .hits   (close_hits)
  );

  cps_decoder u_dec_hits (
    .enable (decision_valid),
    .index  (decision_slot),
    .hits   (dec_hits)
  );

  cps_decoder u_release_hits (
    .enable (REPLY_PORT && reply_release),
    .index  (reply_slot),
    .hits   (release_hits)
  );

  // A read packet decided while its line waits in the write queue keeps
  // its slot when the line closes. Its reply waits until then, so that it
  // always finds the slot on hold.
  always_ff @(posedge clk) begin
    if (rst) begin
      kept_q <= 1'b0;
    end else if (REPLY_PORT && |keep_open) begin
      kept_q <= 1'b1;
    end else if (line_close & line_close_slot == kept_slot_q) begin
      kept_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (REPLY_PORT && |keep_open) begin
      kept_slot_q <= decision_slot;
    end
  end

  assign reply_wait = REPLY_PORT && kept_q;

  cps_decoder u_kept_hits (
    .enable (REPLY_PORT && kept_q),
    .index  (kept_slot_q),
    .hits   (kept_hits)
  );

  cps_decoder u_pick_hits (
    .enable (pick),
    .index  (pick_slot),
    .hits   (pick_hits)
  );

  cps_decoder u_pair_hits (
    .enable (1'b1),
    .index  (pair_slot_q),
    .hits   (pair_hits)
  );

  for (genvar i = 0; i < 128; i++) begin : g_slot
    logic close_hit;
    logic dec_hit;
    logic record_clk;

    assign close_hit = close_hits[i];
    assign dec_hit = dec_hits[i];

    always_ff @(posedge clk) begin
      if (rst) begin
        state_q[i] <= SLOT_FREE;
      end else begin
        case (state_q[i])
          SLOT_FREE: begin
            if (take_hits[i]) begin
              state_q[i] <= SLOT_OPEN;
            end
          end
          SLOT_OPEN: begin
            if (close_hit & dec_hit) begin
              state_q[i] <= dec_take ? SLOT_READY : (dec_keep ? SLOT_HOLD : SLOT_FREE);
            end else if (close_hit) begin
              state_q[i] <= kept_hits[i] ? SLOT_HOLD : SLOT_DONE;
            end else if (dec_hit & !dec_keep) begin
              state_q[i] <= dec_take ? SLOT_OPEN_TAKEN : SLOT_OPEN_DROPPED;
            end
          end
          SLOT_OPEN_TAKEN: begin
            if (close_hit) begin
              state_q[i] <= SLOT_READY;
            end
          end
          SLOT_OPEN_DROPPED: begin
            if (close_hit) begin
              state_q[i] <= SLOT_FREE;
            end
          end
          SLOT_DONE: begin
            if (dec_hit) begin
              state_q[i] <= dec_take ? SLOT_READY : (dec_keep ? SLOT_HOLD : SLOT_FREE);
            end
          end
          SLOT_READY: begin
            if (pick_hits[i]) begin
              state_q[i] <= SLOT_PAIRED;
            end
          end
          SLOT_PAIRED: begin
            if (start & pair_hits[i]) begin
              state_q[i] <= SLOT_FREE;
            end
          end
          SLOT_HOLD: begin
            if (release_hits[i]) begin
              state_q[i] <= SLOT_READY;
            end
          end
          default: begin
            state_q[i] <= SLOT_FREE;
          end
        endcase
      end
    end

    // Record window and index behind a clock gate for each slot
    cps_clock_gate u_record_gate (
      .clk         (clk),
      .enable      ((dec_hit & dec_take) | release_hits[i]),
      .test_enable (scan_en),
      .gated_clk   (record_clk)
    );

    logic [7:0]  window_row_q;
    logic [15:0] index_row_q;

    always_ff @(posedge record_clk) begin
      window_row_q <= decision_window;
      index_row_q <= record_index;
    end

    assign window_q[i] = window_row_q;
    assign index_q[i] = index_row_q;

    // An accepted configuration line is never poisoned nor broken, so a
    // reply keeps the flags of its close
    always_ff @(posedge clk) begin
      if (close_hit) begin
        poison_q[i] <= line_close_poison;
        broken_q[i] <= line_close_broken;
      end
    end

    assign keep_open[i] = dec_hit & dec_keep & !close_hit & state_q[i] == SLOT_OPEN;
    assign free_vector[i] = state_q[i] == SLOT_FREE;

    // Find the lines that become ready in this cycle, and their push port
    assign ready_by_close[i] = close_hit & (state_q[i] == SLOT_OPEN_TAKEN | (state_q[i] == SLOT_OPEN & dec_hit & dec_take));
    assign ready_by_other[i] = (state_q[i] == SLOT_DONE & dec_hit & dec_take) | (state_q[i] == SLOT_HOLD & release_hits[i]);
    assign ready_port[i] = dec_hit ? decision_index[0] : index_q[i][0];

    // Link to the next line of the same push port
    logic link_clk;

    cps_clock_gate u_link_gate (
      .clk         (clk),
      .enable      (link_hits[0][i] | link_hits[1][i]),
      .test_enable (scan_en),
      .gated_clk   (link_clk)
    );

    logic [6:0] next_row_q;

    always_ff @(posedge link_clk) begin
      next_row_q <= link_hits[0][i] ? link_slot[0] : link_slot[1];
    end

    assign next_q[i] = next_row_q;
  end

  // Next free slot, never the one taken in this cycle. Slots are taken in
  // turn, so that every slot sees use.
  logic       free_found;
  logic [6:0] free_index;
  logic [6:0] free_pointer_q;

  cps_round_robin u_free (
    .bits    (free_vector & ~take_hits),
    .pointer (free_pointer_q),
    .found   (free_found),
    .index   (free_index)
  );

  always_ff @(posedge clk) begin
    free_slot <= free_index;
    if (rst) begin
      free_slot_valid <= 1'b0;
      free_pointer_q <= '0;
    end else begin
      free_slot_valid <= free_found;
      if (slot_take) begin
        free_pointer_q <= free_slot + 7'd1;
      end
    end
  end

  // Count the free slots in two steps, by groups of 16 and then in all
  logic [4:0] group_count [8];
  logic [4:0] group_count_q [8];
  logic [7:0] free_count_q;
  logic       taken_q;
  logic       taken_d_q;

  for (genvar g = 0; g < 8; g++) begin : g_group
    cps_count_ones #(.LEVELS(4)) u_count (
      .bits  (free_vector[16*g +: 16]),
      .count (group_count[g])
    );
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int g = 0; g < 8; g++) begin
        group_count_q[g] <= '0;
      end
      free_count_q <= '0;
      taken_q <= 1'b0;
      taken_d_q <= 1'b0;
    end else begin
      group_count_q <= group_count;
      free_count_q <= 8'(group_count_q[0]) + 8'(group_count_q[1]) + 8'(group_count_q[2])
                    + 8'(group_count_q[3]) + 8'(group_count_q[4]) + 8'(group_count_q[5])
                    + 8'(group_count_q[6]) + 8'(group_count_q[7]);
      taken_q <= slot_take;
      taken_d_q <= taken_q;
    end
  end

  // The count lags the slot states by two cycles. Take off the slots taken
  // in them. Slots freed in them are missed for two cycles only.
  assign free_slots = free_count_q - 8'(taken_q) - 8'(taken_d_q);

  // Lines ready for each push port, oldest first, as a list linked through
  // the slots. At most two lines become ready in a cycle: one at its close
  // and one at its decision or reply release, which never meet. They join
  // their lists a cycle later.
  logic       first_ready;
  logic [6:0] first_slot;
  logic       first_port;
  logic       second_ready;
  logic [6:0] second_slot;
  logic       second_port;
  logic       first_ready_q;
  logic [6:0] first_slot_q;
  logic       first_port_q;
  logic       second_ready_q;
  logic [6:0] second_slot_q;
  logic       second_port_q;
  logic [1:0] link_write;
  logic [6:0] link_address [2];
  logic [6:0] link_slot [2];
  logic [1:0] list_pop;
  logic [1:0] list_single;
  logic [1:0] empty_after_pop;
  logic [6:0] head_after_pop [2];

  assign first_ready = |ready_by_close;
  assign first_slot = line_close_slot;
  assign first_port = |(ready_by_close & ready_port);
  assign second_ready = |ready_by_other;
  assign second_slot = (REPLY_PORT && reply_release) ? reply_slot : decision_slot;
  assign second_port = (REPLY_PORT && reply_release) ? reply_address[0] : decision_index[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      first_ready_q <= 1'b0;
      second_ready_q <= 1'b0;
    end else begin
      first_ready_q <= first_ready;
      second_ready_q <= second_ready;
    end
  end

  always_ff @(posedge clk) begin
    first_slot_q <= first_slot;
    first_port_q <= first_port;
    second_slot_q <= second_slot;
    second_port_q <= second_port;
  end

  for (genvar p = 0; p < 2; p++) begin : g_list
    assign list_pop[p] = pick & (pair_port_now == (p == 1));
    assign list_single[p] = listed_q[p] & head_q[p] == tail_q[p];
    assign empty_after_pop[p] = !listed_q[p] | (list_pop[p] & list_single[p]);
    assign head_after_pop[p] = list_pop[p] ? next_q[head_q[p]] : head_q[p];
  end

  // Link the first line behind its list's tail, and the second behind its
  // own list's tail or behind the first line
  always_comb begin
    link_write[0] = first_ready_q & !empty_after_pop[first_port_q];
    link_address[0] = tail_q[first_port_q];
    link_slot[0] = first_slot_q;
    if (second_ready_q & first_ready_q & second_port_q == first_port_q) begin
      link_write[1] = 1'b1;
      link_address[1] = first_slot_q;
    end else begin
      link_write[1] = second_ready_q & !empty_after_pop[second_port_q];
      link_address[1] = tail_q[second_port_q];
    end
    link_slot[1] = second_slot_q;
  end

  cps_decoder u_link_first_hits (
    .enable (link_write[0]),
    .index  (link_address[0]),
    .hits   (link_hits[0])
  );

  cps_decoder u_link_second_hits (
    .enable (link_write[1]),
    .index  (link_address[1]),
    .hits   (link_hits[1])
  );

  for (genvar p = 0; p < 2; p++) begin : g_list_ends
    logic first_here;
    logic second_here;

    assign first_here = first_ready_q & first_port_q == (p == 1);
    assign second_here = second_ready_q & second_port_q == (p == 1);

    always_ff @(posedge clk) begin
      if (rst) begin
        listed_q[p] <= 1'b0;
      end else begin
        listed_q[p] <= !empty_after_pop[p] | first_here | second_here;
      end
    end

    always_ff @(posedge clk) begin
      if (empty_after_pop[p]) begin
        head_q[p] <= first_here ? first_slot_q : second_slot_q;
      end else begin
        head_q[p] <= head_after_pop[p];
      end
      if (second_here) begin
        tail_q[p] <= second_slot_q;
      end else if (first_here) begin
        tail_q[p] <= first_slot_q;
      end
    end
  end

  // Reply slot, armed until its line starts
  always_ff @(posedge clk) begin
    if (rst) begin
      reply_armed_q <= 1'b0;
    end else if (REPLY_PORT && reply_release) begin
      reply_armed_q <= 1'b1;
    end else if (start & pair_slot_q == reply_slot_q) begin
      reply_armed_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reply_slot_q <= '0;
    end else if (REPLY_PORT && reply_release) begin
      reply_slot_q <= reply_slot;
    end
  end

  // Line metadata, taken in the cycle after pairing and passed on two
  // cycles later for the command. Both load once a frame.
  logic        frame_clk;
  logic [7:0]  meta_window_q;
  logic [15:0] meta_index_q;
  logic        meta_poison_q;
  logic [15:0] next_index_q;
  logic        next_poison_q;
  logic        next_reply_q;

  cps_clock_gate u_frame_gate (
    .clk         (clk),
    .enable      (phase),
    .test_enable (scan_en),
    .gated_clk   (frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    meta_window_q <= window_q[pair_slot_q];
    meta_index_q <= index_q[pair_slot_q];
    meta_poison_q <= poison_q[pair_slot_q];
    meta_broken_q <= broken_q[pair_slot_q];
    meta_reply_q <= REPLY_PORT && reply_armed_q && pair_slot_q == reply_slot_q;
    meta_port_q <= pair_port_q;
    next_index_q <= meta_index_q;
    next_poison_q <= meta_poison_q;
    next_reply_q <= meta_reply_q;
  end

  // Read the window context in the cycle after the metadata
  assign context_read = !phase & pair_valid_q;
  assign context_window = meta_window_q;

  // Form the command once the context has come back
  logic [47:0] command_address_q;
  logic [7:0]  command_target_q;
  logic        command_poison_q;

  always_ff @(posedge frame_clk) begin
    if (next_reply_q) begin
      command_address_q <= reply_address;
      command_target_q <= reply_target;
      command_poison_q <= 1'b0;
    end else begin
      command_address_q <= {context_base + 42'(next_index_q[15:6]), next_index_q[5:0]};
      command_target_q <= context_target;
      command_poison_q <= next_poison_q;
    end
  end

  // Offer the line to its push port in the fifth cycle of its frame
  logic [3:0] frame_valid_q;
  logic [3:0] frame_port_q;
  logic       line_poisoned;

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_valid_q <= '0;
    end else begin
      frame_valid_q <= {frame_valid_q[2:0], start};
    end
    frame_port_q <= {frame_port_q[2:0], pair_port_q};
  end

  assign line_valid = frame_valid_q[3];
  assign line_port = frame_port_q[3];
  assign line_poisoned = command_poison_q | line_errors_q | (raw_valid_q & raw_second_q & out_poison);
  assign line_cmd = {command_address_q, command_target_q, line_poisoned ? 4'd2 : 4'd1};

endmodule
