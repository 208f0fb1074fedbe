// Alliston-CPS top

module cps_top #(
  parameter int CREDIT_BANKS = 4
) (
  // clock, reset and scan (north edge)
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // ingress 0
  input  logic         ing0_valid,
  input  logic         ing0_first,
  output logic         ing0_ready,
  input  logic [47:0]  ing0_hdr,
  input  logic [287:0] ing0_data,

  // push 0
  output logic         push0_valid,
  output logic         push0_first,
  output logic [59:0]  push0_cmd,
  output logic [287:0] push0_data,
  input  logic         push0_credit,

  // responses
  output logic         rsp0_valid,
  output logic         rsp0_accept,
  output logic [15:0]  rsp0_tag,
  output logic         rsp1_valid,
  output logic         rsp1_accept,
  output logic [15:0]  rsp1_tag,

  // credit returns
  input  logic         crd0_valid,
  input  logic [7:0]   crd0_window,
  input  logic [16:0]  crd0_count,
  input  logic         crd1_valid,
  input  logic [7:0]   crd1_window,
  input  logic [16:0]  crd1_count,

  // push 1
  output logic         push1_valid,
  output logic         push1_first,
  output logic [59:0]  push1_cmd,
  output logic [287:0] push1_data,
  input  logic         push1_credit,

  // ingress 1
  input  logic         ing1_valid,
  input  logic         ing1_first,
  output logic         ing1_ready,
  input  logic [47:0]  ing1_hdr,
  input  logic [287:0] ing1_data
);


  // Reset, initialization and the retimed reset
  logic       rst;
  logic       init_busy;
  logic [7:0] init_index;
  logic       live;
  logic       live_next;

  cps_reset u_reset (
    .clk        (clk),
    .rst_n_pin  (rst_n),
    .rst        (rst),
    .init_busy  (init_busy),
    .init_index (init_index),
    .live       (live),
    .live_next  (live_next)
  );

  // Scan chains are stitched by the layout flow
  assign scan_out = '0;

  // Connections of the two ingress ports and stagings
  logic         hdr_valid [2];
  logic         hdr_pop [2];
  logic [1:0]   hdr_kind [2];
  logic [7:0]   hdr_window [2];
  logic [15:0]  hdr_tag [2];
  logic [6:0]   hdr_slot [2];
  logic [6:0]   free_slot [2];
  logic         free_slot_valid [2];
  logic [7:0]   free_slots [2];
  logic         slot_take [2];
  logic         slot_take_parked [2];
  logic         dec_parked [2];
  logic         beat_valid [2];
  logic         beat_second [2];
  logic [6:0]   beat_slot [2];
  logic [255:0] beat_data [2];
  logic [31:0]  beat_check [2];
  logic         close_valid [2];
  logic [6:0]   close_slot [2];
  logic         close_poison [2];
  logic         close_broken [2];
  logic [2:0]   ingress_corrected [2];
  logic [2:0]   ingress_uncorrectable [2];
  logic [1:0]   framing_error;
  logic [2:0]   staging_corrected [2];
  logic [2:0]   staging_uncorrectable [2];

  // Configuration packets
  logic         packet_first;
  logic         packet_last;
  logic         packet_clean;
  logic         packet_accept;
  logic [7:0]   packet_window;
  logic         packet_busy;
  logic         mask_load;
  logic [7:0]   mask [2];
  logic         dec_hold;
  logic         reply_release;
  logic [6:0]   reply_slot;
  logic [63:0]  reply_value;
  logic [7:0]   reply_check;
  logic [47:0]  reply_address;
  logic [7:0]   reply_target;
  logic         reply_done;
  logic [1:0]   staging_reply_done;
  logic [1:0]   staging_reply_wait;
  logic [2:0]   cfg_op;
  logic [3:0]   cfg_size;
  logic [1:0]   cfg_mode;
  logic [16:0]  cfg_count;
  logic [15:0]  cfg_tail;
  logic [36:0]  cfg_result;
  logic [CREDIT_BANKS-1:0] clamp_event;

  // Decisions of the credit engine
  logic         dec_valid [2];
  logic         dec_accept [2];
  logic [1:0]   dec_kind [2];
  logic [6:0]   dec_slot [2];
  logic [7:0]   dec_window [2];
  logic [15:0]  dec_index [2];

  // Crossbar, push ports and context copies
  logic         phase;
  logic [1:0]   pair_now;
  logic [1:0]   pair_port_now;
  logic [1:0]   take_credit;
  logic [1:0]   credit_ok;
  logic [1:0]   line_ready [2];
  logic [1:0]   out_valid;
  logic [1:0]   out_second;
  logic [1:0]   out_port;
  logic [287:0] out_data [2];
  logic [1:0]   line_valid;
  logic [1:0]   line_port;
  logic [59:0]  line_cmd [2];
  logic         context_read [2];
  logic [7:0]   context_window [2];
  logic [55:0]  context_data [2];
  logic [1:0]   config_write;
  logic         config_read;
  logic [7:0]   config_window;
  logic [55:0]  config_data;
  logic [1:0]   config_grant;
  logic [1:0]   context_read_done;

  // Ingress ports
  cps_ingress #(.CONFIG_PORT(1'b1)) u_ingress0 (
    .clk                 (clk),
    .rst                 (rst),
    .rst_n_pin           (rst_n),
    .live_next           (live_next),
    .scan_en             (scan_en),
    .ing_valid           (ing0_valid),
    .ing_first           (ing0_first),
    .ing_ready           (ing0_ready),
    .ing_hdr             (ing0_hdr),
    .ing_data            (ing0_data),
    .hdr_valid           (hdr_valid[0]),
    .hdr_pop             (hdr_pop[0]),
    .hdr_kind            (hdr_kind[0]),
    .hdr_window          (hdr_window[0]),
    .hdr_tag             (hdr_tag[0]),
    .hdr_slot            (hdr_slot[0]),
    .free_slot           (free_slot[0]),
    .free_slot_valid     (free_slot_valid[0]),
    .free_slots          (free_slots[0]),
    .slot_take           (slot_take[0]),
    .slot_take_parked    (slot_take_parked[0]),
    .dec_parked          (dec_parked[0]),
    .beat_valid          (beat_valid[0]),
    .beat_second         (beat_second[0]),
    .beat_slot           (beat_slot[0]),
    .beat_data           (beat_data[0]),
    .beat_check          (beat_check[0]),
    .close_valid         (close_valid[0]),
    .close_slot          (close_slot[0]),
    .close_poison        (close_poison[0]),
    .close_broken        (close_broken[0]),
    .packet_first        (packet_first),
    .packet_last         (packet_last),
    .packet_clean        (packet_clean),
    .packet_accept       (packet_accept),
    .packet_window       (packet_window),
    .packet_busy         (packet_busy),
    .corrected_words     (ingress_corrected[0]),
    .uncorrectable_words (ingress_uncorrectable[0]),
    .framing_error       (framing_error[0])
  );

  cps_ingress #(.CONFIG_PORT(1'b0)) u_ingress1 (
    .clk                 (clk),
    .rst                 (rst),
    .rst_n_pin           (rst_n),
    .live_next           (live_next),
    .scan_en             (scan_en),
    .ing_valid           (ing1_valid),
    .ing_first           (ing1_first),
    .ing_ready           (ing1_ready),
    .ing_hdr             (ing1_hdr),
    .ing_data            (ing1_data),
    .hdr_valid           (hdr_valid[1]),
    .hdr_pop             (hdr_pop[1]),
    .hdr_kind            (hdr_kind[1]),
    .hdr_window          (hdr_window[1]),
    .hdr_tag             (hdr_tag[1]),
    .hdr_slot            (hdr_slot[1]),
    .free_slot           (free_slot[1]),
    .free_slot_valid     (free_slot_valid[1]),
    .free_slots          (free_slots[1]),
    .slot_take           (slot_take[1]),
    .slot_take_parked    (slot_take_parked[1]),
    .dec_parked          (dec_parked[1]),
    .beat_valid          (beat_valid[1]),
    .beat_second         (beat_second[1]),
    .beat_slot           (beat_slot[1]),
    .beat_data           (beat_data[1]),
    .beat_check          (beat_check[1]),
    .close_valid         (close_valid[1]),
    .close_slot          (close_slot[1]),
    .close_poison        (close_poison[1]),
    .close_broken        (close_broken[1]),
    .packet_first        (),
    .packet_last         (),
    .packet_clean        (),
    .packet_accept       (1'b0),
    .packet_window       (8'h00),
    .packet_busy         (1'b0),
    .corrected_words     (ingress_corrected[1]),
    .uncorrectable_words (ingress_uncorrectable[1]),
    .framing_error       (framing_error[1])
  );

  // Credit engine
  cps_credit_engine #(.CREDIT_BANKS(CREDIT_BANKS)) u_engine (
    .clk         (clk),
    .scan_en     (scan_en),
    .rst_n_pin   (rst_n),
    .rst         (rst),
    .live        (live),
    .init_busy   (init_busy),
    .init_index  (init_index),
    .hdr0_valid  (hdr_valid[0]),
    .hdr0_pop    (hdr_pop[0]),
    .hdr0_kind   (hdr_kind[0]),
    .hdr0_window (hdr_window[0]),
    .hdr0_tag    (hdr_tag[0]),
    .hdr0_slot   (hdr_slot[0]),
    .hdr1_valid  (hdr_valid[1]),
    .hdr1_pop    (hdr_pop[1]),
    .hdr1_kind   (hdr_kind[1]),
    .hdr1_window (hdr_window[1]),
    .hdr1_tag    (hdr_tag[1]),
    .hdr1_slot   (hdr_slot[1]),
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
    .dec0_valid  (dec_valid[0]),
    .dec0_accept (dec_accept[0]),
    .dec0_kind   (dec_kind[0]),
    .dec0_slot   (dec_slot[0]),
    .dec0_window (dec_window[0]),
    .dec0_index  (dec_index[0]),
    .dec1_valid  (dec_valid[1]),
    .dec1_accept (dec_accept[1]),
    .dec1_kind   (dec_kind[1]),
    .dec1_slot   (dec_slot[1]),
    .dec1_window (dec_window[1]),
    .dec1_index  (dec_index[1]),
    .cfg_result  (cfg_result),
    .clamp_event (clamp_event)
  );

  // Line stagings
  for (genvar s = 0; s < 2; s++) begin : g_staging
    cps_staging #(.REPLY_PORT(s == 0)) u_staging (
      .clk                 (clk),
      .rst                 (rst),
      .scan_en             (scan_en),
      .beat_valid          (beat_valid[s]),
      .beat_second         (beat_second[s]),
      .beat_slot           (beat_slot[s]),
      .beat_data           (beat_data[s]),
      .beat_check          (beat_check[s]),
      .close_valid         (close_valid[s]),
      .close_slot          (close_slot[s]),
      .close_poison        (close_poison[s]),
      .close_broken        (close_broken[s]),
      .free_slot           (free_slot[s]),
      .free_slot_valid     (free_slot_valid[s]),
      .free_slots          (free_slots[s]),
      .slot_take           (slot_take[s]),
      .slot_take_parked    (slot_take_parked[s]),
      .dec_parked          (dec_parked[s]),
      .mask_load           (mask_load),
      .mask                (mask[s]),
      .dec_valid           (dec_valid[s]),
      .dec_accept          (dec_accept[s]),
      .dec_kind            (dec_kind[s]),
      .dec_slot            (dec_slot[s]),
      .dec_window          (dec_window[s]),
      .dec_index           (dec_index[s]),
      .dec_hold            (s == 0 ? dec_hold : 1'b0),
      .reply_release       (s == 0 ? reply_release : 1'b0),
      .reply_slot          (reply_slot),
      .reply_value         (reply_value),
      .reply_check         (reply_check),
      .reply_address       (reply_address),
      .reply_target        (reply_target),
      .reply_done          (staging_reply_done[s]),
      .reply_wait          (staging_reply_wait[s]),
      .phase               (phase),
      .pair_now            (pair_now[s]),
      .pair_port_now       (pair_port_now[s]),
      .line_ready          (line_ready[s]),
      .context_read        (context_read[s]),
      .context_window      (context_window[s]),
      .context_base        (context_data[s][41:0]),
      .context_target      (context_data[s][53:46]),
      .out_valid           (out_valid[s]),
      .out_second          (out_second[s]),
      .out_port            (out_port[s]),
      .out_data            (out_data[s]),
      .line_valid          (line_valid[s]),
      .line_port           (line_port[s]),
      .line_cmd            (line_cmd[s]),
      .corrected_words     (staging_corrected[s]),
      .uncorrectable_words (staging_uncorrectable[s])
    );
  end

  assign reply_done = staging_reply_done[0];

  // Window context copies, one beside each staging
  for (genvar s = 0; s < 2; s++) begin : g_context
    cps_context u_context (
      .clk              (clk),
      .rst              (rst),
      .init_busy        (init_busy),
      .init_index       (init_index),
      .push_read        (context_read[s]),
      .push_window      (context_window[s]),
      .config_write     (config_write[s]),
      .config_read      (s == 0 ? config_read : 1'b0),
      .config_window    (config_window),
      .config_data      (config_data),
      .config_grant     (config_grant[s]),
      .config_read_done (context_read_done[s]),
      .read_data        (context_data[s])
    );
  end

  // Crossbar
  cps_crossbar u_crossbar (
    .clk           (clk),
    .rst           (rst),
    .line_ready    (line_ready),
    .credit_ok     (credit_ok),
    .phase         (phase),
    .pair_now      (pair_now),
    .pair_port_now (pair_port_now),
    .take_credit   (take_credit)
  );

  // Push ports
  cps_push #(.PORT(1'b0)) u_push0 (
    .clk         (clk),
    .rst         (rst),
    .rst_n_pin   (rst_n),
    .scan_en     (scan_en),
    .beat_valid  (out_valid),
    .beat_second (out_second),
    .beat_port   (out_port),
    .beat_data   (out_data),
    .line_valid  (line_valid),
    .line_port   (line_port),
    .line_cmd    (line_cmd),
    .take_credit (take_credit[0]),
    .credit_ok   (credit_ok[0]),
    .push_valid  (push0_valid),
    .push_first  (push0_first),
    .push_cmd    (push0_cmd),
    .push_data   (push0_data),
    .push_credit (push0_credit)
  );

  cps_push #(.PORT(1'b1)) u_push1 (
    .clk         (clk),
    .rst         (rst),
    .rst_n_pin   (rst_n),
    .scan_en     (scan_en),
    .beat_valid  (out_valid),
    .beat_second (out_second),
    .beat_port   (out_port),
    .beat_data   (out_data),
    .line_valid  (line_valid),
    .line_port   (line_port),
    .line_cmd    (line_cmd),
    .take_credit (take_credit[1]),
    .credit_ok   (credit_ok[1]),
    .push_valid  (push1_valid),
    .push_first  (push1_first),
    .push_cmd    (push1_cmd),
    .push_data   (push1_data),
    .push_credit (push1_credit)
  );

  // Configuration and status
  cps_config #(.CREDIT_BANKS(CREDIT_BANKS)) u_config (
    .clk                   (clk),
    .rst                   (rst),
    .scan_en               (scan_en),
    .packet_first          (packet_first),
    .packet_last           (packet_last),
    .packet_clean          (packet_clean),
    .packet_data           (beat_data[0]),
    .packet_accept         (packet_accept),
    .packet_window         (packet_window),
    .packet_busy           (packet_busy),
    .cfg_op                (cfg_op),
    .cfg_size              (cfg_size),
    .cfg_mode              (cfg_mode),
    .cfg_count             (cfg_count),
    .cfg_tail              (cfg_tail),
    .dec_valid             (dec_valid[0]),
    .dec_kind              (dec_kind[0]),
    .dec_slot              (dec_slot[0]),
    .cfg_result            (cfg_result),
    .dec_hold              (dec_hold),
    .mask_load             (mask_load),
    .mask                  (mask),
    .context_write         (config_write),
    .context_read          (config_read),
    .context_window        (config_window),
    .context_data          (config_data),
    .context_grant         (config_grant),
    .context_read_done     (context_read_done[0]),
    .context_read_data     (context_data[0]),
    .reply_release         (reply_release),
    .reply_slot            (reply_slot),
    .reply_value           (reply_value),
    .reply_check           (reply_check),
    .reply_address         (reply_address),
    .reply_target          (reply_target),
    .reply_done            (reply_done),
    .reply_wait            (staging_reply_wait[0]),
    .ingress_corrected     (ingress_corrected),
    .ingress_uncorrectable (ingress_uncorrectable),
    .framing_error         (framing_error),
    .staging_corrected     (staging_corrected),
    .staging_uncorrectable (staging_uncorrectable),
    .clamp_event           (clamp_event)
  );

endmodule
