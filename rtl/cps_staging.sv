// Line staging

module cps_staging #(
  parameter bit REPLY_PORT = 1'b0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // beats from the ingress
  input  logic         second_ahead,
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

  // crossbar
  input  logic         phase,
  input  logic         pair_now,
  input  logic         pair_port_now,
  output logic [1:0]   line_ready,
  output logic         pair_port,
  output logic         skip,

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

  // Line start. A staging reads one line in each pairing frame: its check
  // word in cycle c, beat 0 in c + 1 and beat 1 in c + 2, where c is the
  // first or the second cycle of the frame. The start is allowed only when
  // the ingress writes neither the check macro in c, nor row 0 in c + 1, nor
  // row 1 in c + 2, which the write register, the ingress beat register and
  // the ingress pin flops show in the cycle before c.
  logic       pair_valid_q;
  logic       pair_port_q;
  logic [6:0] pair_slot_q;
  logic       early_q;
  logic       late_q;
  logic       clear_ahead;
  logic       go_early;
  logic       go_late;
  logic       start;
  logic       pick;
  logic [6:0] pick_slot;
  logic [6:0] candidate_q [2];
  logic [1:0] candidate_valid_q;

  assign clear_ahead = !write_close_q & !(beat_valid & !beat_second) & !second_ahead;
  assign go_early = phase & pair_valid_q & !late_q & clear_ahead;
  assign go_late = !phase & pair_valid_q & !early_q & clear_ahead;
  assign skip = !phase & pair_valid_q & !early_q & !clear_ahead;
  assign start = go_early | go_late;
  assign pick = !phase & pair_now;
  assign pick_slot = candidate_q[pair_port_now];
  assign pair_port = pair_port_q;
  assign line_ready = candidate_valid_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      pair_valid_q <= 1'b0;
      early_q <= 1'b0;
      late_q <= 1'b0;
    end else begin
      if (!phase) begin
        pair_valid_q <= pair_now;
      end
      early_q <= go_early;
      late_q <= go_late;
    end
  end

  always_ff @(posedge clk) begin
    if (!phase) begin
      pair_port_q <= pair_port_now;
      pair_slot_q <= pick_slot;
    end
  end

  // Check macro: the closing write of a line, or the check word of a start
  logic        check_enable;
  logic [6:0]  check_address;
  logic [63:0] check_write_data;
  logic [63:0] check_read_data;

  assign check_enable = write_close_q | start;
  assign check_address = write_close_q ? write_close_slot_q : pair_slot_q;
  assign check_write_data = {write_close_broken_q ? 32'h0 : write_check_q, first_check_q};

  cps_sram_128x64 u_check (
    .clk        (clk),
    .enable     (check_enable),
    .write      (write_close_q),
    .address    (check_address),
    .write_data (check_write_data),
    .read_data  (check_read_data)
  );

  // Data macros, row b holding beat b, split by slot number
  logic         read_first_q;
  logic         read_second_q;
  logic [6:0]   read_slot_q;
  logic [255:0] row_data [2][2];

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

  for (genvar row = 0; row < 2; row++) begin : g_row
    for (genvar half = 0; half < 2; half++) begin : g_half
      logic writes;
      logic reads;

      assign writes = write_valid_q & (write_second_q == (row == 1)) & (write_slot_q[6] == (half == 1));
      assign reads = (row == 0 ? read_first_q : read_second_q) & (read_slot_q[6] == (half == 1));

      cps_sram_64x256 u_data (
        .clk        (clk),
        .enable     (writes | reads),
        .write      (writes),
        .address    (writes ? write_slot_q[5:0] : read_slot_q[5:0]),
        .write_data (write_data_q),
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

  // Slot state and metadata
  slot_state_t  state_q [128];
  logic [7:0]   window_q [128];
  logic [15:0]  index_q [128];
  logic         poison_q [128];
  logic         broken_q [128];
  logic [127:0] free_vector;
  logic [127:0] ready_vector [2];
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

  assign dec_take = dec_kind == KIND_PASTE & dec_accept;
  assign dec_keep = REPLY_PORT && dec_kind == KIND_CONFIG && dec_hold;

  // A reply is pushed on the port that bit 0 of its address selects. It is
  // never released in a cycle with a decision, so the two share one bus.
  assign record_index = reply_release ? {15'h0, reply_address[0]} : dec_index;

  cps_decoder u_take_hits (
    .enable (slot_take),
    .index  (free_slot),
    .hits   (take_hits)
  );

  cps_decoder u_close_hits (
    .enable (write_close_q),
    .index  (write_close_slot_q),
    .hits   (close_hits)
  );

  cps_decoder u_dec_hits (
    .enable (dec_valid),
    .index  (dec_slot),
    .hits   (dec_hits)
  );

  cps_decoder u_release_hits (
    .enable (REPLY_PORT && reply_release),
    .index  (reply_slot),
    .hits   (release_hits)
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
              state_q[i] <= dec_take ? SLOT_READY : SLOT_FREE;
            end else if (close_hit) begin
              state_q[i] <= SLOT_DONE;
            end else if (dec_hit) begin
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
            end else if (skip & pair_hits[i]) begin
              state_q[i] <= SLOT_READY;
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
      window_row_q <= dec_window;
      index_row_q <= record_index;
    end

    assign window_q[i] = window_row_q;
    assign index_q[i] = index_row_q;

    // An accepted configuration line is never poisoned nor broken, so a
    // reply keeps the flags of its close
    always_ff @(posedge clk) begin
      if (close_hit) begin
        poison_q[i] <= write_close_poison_q;
        broken_q[i] <= write_close_broken_q;
      end
    end

    assign free_vector[i] = state_q[i] == SLOT_FREE;
    assign ready_vector[0][i] = state_q[i] == SLOT_READY & !index_q[i][0];
    assign ready_vector[1][i] = state_q[i] == SLOT_READY & index_q[i][0];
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

  // Round robin over the lines ready for each push port
  logic [6:0] pointer_q [2];

  for (genvar p = 0; p < 2; p++) begin : g_port
    logic       found;
    logic [6:0] index;

    cps_round_robin u_pick (
      .bits    (ready_vector[p]),
      .pointer (pointer_q[p]),
      .found   (found),
      .index   (index)
    );

    always_ff @(posedge clk) begin
      if (rst) begin
        candidate_valid_q[p] <= 1'b0;
        pointer_q[p] <= '0;
      end else begin
        candidate_valid_q[p] <= found;
        if (pick & (pair_port_now == (p == 1))) begin
          pointer_q[p] <= pick_slot + 7'd1;
        end
      end
      candidate_q[p] <= index;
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
      frame_valid_q <= {frame_valid_q[2:0], !phase & (early_q | go_late)};
    end
    frame_port_q <= {frame_port_q[2:0], pair_port_q};
  end

  assign line_valid = frame_valid_q[3];
  assign line_port = frame_port_q[3];
  assign line_poisoned = command_poison_q | line_errors_q | (raw_valid_q & raw_second_q & out_poison);
  assign line_cmd = {command_address_q, command_target_q, line_poisoned ? 4'd2 : 4'd1};

endmodule
