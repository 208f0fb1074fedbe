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

  always_ff @(posedge raw_clk) begin
    raw_data_q <= row_data[macro_second_q][macro_half_q];
    raw_check_q <= macro_second_q ? line_check_q[63:32] : line_check_q[31:0];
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
      .data_out      (fixed_data[64*j +: 64]),
      .check_out     (fixed_check[8*j +: 8]),
      .corrected     (fixed_corrected[j]),
      .uncorrectable (fixed_uncorrectable[j])
    );
    assign fixed_beat[72*j +: 72] = {fixed_check[8*j +: 8], fixed_data[64*j +: 64]};
  end

  // A reply line carries its value in word 0 and zeros elsewhere. The
  // missing beat of a broken line is pushed as read, without counting its
  // errors.
  assign reply_beat = raw_second_q ? 288'h0 : {216'h0, reply_check, reply_value};
  assign ignore_errors = raw_reply_q | (raw_second_q & raw_broken_q);

  logic       beat_clk;
  logic [3:0] out_corrected_q;
  logic [3:0] out_uncorrectable_q;
  logic       out_reply_q;
  logic       out_poison;
  logic       line_errors_q;

  cps_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (raw_valid_q),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    out_data <= raw_reply_q ? reply_beat : fixed_beat;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= raw_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    out_second <= raw_second_q;
    out_port <= raw_port_q;
    out_reply_q <= raw_reply_q;
    out_corrected_q <= fixed_corrected & {4{!ignore_errors}};
    out_uncorrectable_q <= fixed_uncorrectable & {4{!ignore_errors}};
  end

  assign out_poison = |out_uncorrectable_q;

  // Gather the read errors of a line for its command
  always_ff @(posedge clk) begin
    if (out_valid & !out_second) begin
      line_errors_q <= out_poison;
    end else if (out_valid & out_second) begin
      line_errors_q <= line_errors_q | out_poison;
    end
  end

  assign reply_done = out_valid & out_second & out_reply_q;

  assign corrected_words = 3'(out_corrected_q[0] & out_valid) + 3'(out_corrected_q[1] & out_valid)
                         + 3'(out_corrected_q[2] & out_valid) + 3'(out_corrected_q[3] & out_valid);
  assign uncorrectable_words = 3'(out_uncorrectable_q[0] & out_valid) + 3'(out_uncorrectable_q[1] & out_valid)
                             + 3'(out_uncorrectable_q[2] & out_valid) + 3'(out_uncorrectable_q[3] & out_valid);

  // Slot state and metadata
  slot_state_t state_q [128];
  logic [7:0]  window_q [128];
  logic [15:0] index_q [128];
  logic        poison_q [128];
  logic        broken_q [128];
  logic [127:0] free_vector;
  logic [127:0] ready_vector [2];
  logic [127:0] take_vector;
  logic         dec_take;
  logic         dec_keep;
  logic         reply_armed_q;
  logic [6:0]   reply_slot_q;

  assign dec_take = dec_kind == KIND_PASTE & dec_accept;
  assign dec_keep = REPLY_PORT && dec_kind == KIND_CONFIG && dec_hold;

  for (genvar i = 0; i < 128; i++) begin : g_slot
    logic take_hit;
    logic close_hit;
    logic dec_hit;
    logic release_hit;
    logic pick_hit;
    logic start_hit;
    logic skip_hit;

    assign take_hit = slot_take & free_slot == 7'(i);
    assign close_hit = write_close_q & write_close_slot_q == 7'(i);
    assign dec_hit = dec_valid & dec_slot == 7'(i);
    assign release_hit = REPLY_PORT && reply_release && reply_slot == 7'(i);
    assign pick_hit = pick & pick_slot == 7'(i);
    assign start_hit = start & pair_slot_q == 7'(i);
    assign skip_hit = skip & pair_slot_q == 7'(i);

    always_ff @(posedge clk) begin
      if (rst) begin
        state_q[i] <= SLOT_FREE;
      end else begin
        case (state_q[i])
          SLOT_FREE: begin
            if (take_hit) begin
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
            if (pick_hit) begin
              state_q[i] <= SLOT_PAIRED;
            end
          end
          SLOT_PAIRED: begin
            if (start_hit) begin
              state_q[i] <= SLOT_FREE;
            end else if (skip_hit) begin
              state_q[i] <= SLOT_READY;
            end
          end
          SLOT_HOLD: begin
            if (release_hit) begin
              state_q[i] <= SLOT_READY;
            end
          end
          default: begin
            state_q[i] <= SLOT_FREE;
          end
        endcase
      end
    end

    // A reply is pushed on the port that bit 0 of its address selects
    always_ff @(posedge clk) begin
      if (dec_hit & dec_take) begin
        window_q[i] <= dec_window;
        index_q[i] <= dec_index;
      end else if (release_hit) begin
        index_q[i] <= {15'h0, reply_address[0]};
      end
      if (close_hit) begin
        poison_q[i] <= write_close_poison_q;
        broken_q[i] <= write_close_broken_q;
      end else if (release_hit) begin
        poison_q[i] <= 1'b0;
        broken_q[i] <= 1'b0;
      end
    end

    assign free_vector[i] = state_q[i] == SLOT_FREE;
    assign take_vector[i] = take_hit;
    assign ready_vector[0][i] = state_q[i] == SLOT_READY & !index_q[i][0];
    assign ready_vector[1][i] = state_q[i] == SLOT_READY & index_q[i][0];
  end

  // Next free slot, never the one taken in this cycle
  logic       free_found;
  logic [6:0] free_index;
  logic [7:0] free_count;
  logic [7:0] free_count_q;

  cps_first_one #(.WIDTH(128), .INDEX_BITS(7)) u_free (
    .bits  (free_vector & ~take_vector),
    .found (free_found),
    .index (free_index)
  );

  cps_count_ones #(.LEVELS(7)) u_free_count (
    .bits  (free_vector),
    .count (free_count)
  );

  logic taken_q;

  always_ff @(posedge clk) begin
    free_slot <= free_index;
    if (rst) begin
      free_count_q <= '0;
      taken_q <= 1'b0;
    end else begin
      free_count_q <= free_count;
      taken_q <= slot_take;
    end
  end

  // The count lags the slot states by one cycle. Take off the slot taken in
  // that cycle. Slots freed in it are missed for one cycle only.
  assign free_slots = free_count_q - 8'(taken_q);

  // Round robin over the lines ready for each push port
  logic [6:0] pointer_q [2];

  for (genvar p = 0; p < 2; p++) begin : g_port
    logic [127:0] upper;
    logic         upper_found;
    logic [6:0]   upper_index;
    logic         any_found;
    logic [6:0]   any_index;

    assign upper = ~((128'h1 << pointer_q[p]) - 128'h1);

    cps_first_one #(.WIDTH(128), .INDEX_BITS(7)) u_upper (
      .bits  (ready_vector[p] & upper),
      .found (upper_found),
      .index (upper_index)
    );

    cps_first_one #(.WIDTH(128), .INDEX_BITS(7)) u_any (
      .bits  (ready_vector[p]),
      .found (any_found),
      .index (any_index)
    );

    always_ff @(posedge clk) begin
      if (rst) begin
        candidate_valid_q[p] <= 1'b0;
        pointer_q[p] <= '0;
      end else begin
        candidate_valid_q[p] <= any_found;
        if (pick & (pair_port_now == (p == 1))) begin
          pointer_q[p] <= pick_slot + 7'd1;
        end
      end
      candidate_q[p] <= upper_found ? upper_index : any_index;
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
    if (reply_release) begin
      reply_slot_q <= reply_slot;
    end
  end

  // Line metadata, taken in the cycle after pairing and passed on two
  // cycles later for the command
  logic [7:0]  meta_window_q;
  logic [15:0] meta_index_q;
  logic        meta_poison_q;
  logic [15:0] next_index_q;
  logic        next_poison_q;
  logic        next_reply_q;

  always_ff @(posedge clk) begin
    if (phase) begin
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
  end

  // Read the window context in the cycle after the metadata
  assign context_read = !phase & pair_valid_q;
  assign context_window = meta_window_q;

  // Form the command once the context has come back
  logic [47:0] command_address_q;
  logic [7:0]  command_target_q;
  logic        command_poison_q;

  always_ff @(posedge clk) begin
    if (phase) begin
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
  end

  // Offer the line to its push port in the sixth cycle of its frame
  logic [4:0] frame_valid_q;
  logic [4:0] frame_port_q;
  logic       line_poisoned;

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_valid_q <= '0;
    end else begin
      frame_valid_q <= {frame_valid_q[3:0], !phase & (early_q | go_late)};
    end
    frame_port_q <= {frame_port_q[3:0], pair_port_q};
  end

  assign line_valid = frame_valid_q[4];
  assign line_port = frame_port_q[4];
  assign line_poisoned = command_poison_q | line_errors_q | (out_valid & out_second & out_poison);
  assign line_cmd = {command_address_q, command_target_q, line_poisoned ? 4'd2 : 4'd1};

endmodule
