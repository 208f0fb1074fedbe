// Credit engine

module cps_credit_engine #(
  parameter int CREDIT_BANKS = 4
) (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst_n_pin,
  input  logic        rst,
  input  logic        live,
  input  logic        init_busy,
  input  logic [7:0]  init_index,

  // head of ingress 0 header queue
  input  logic        hdr0_valid,
  output logic        hdr0_pop,
  input  logic [1:0]  hdr0_kind,
  input  logic [7:0]  hdr0_window,
  input  logic [15:0] hdr0_tag,
  input  logic [6:0]  hdr0_slot,

  // head of ingress 1 header queue
  input  logic        hdr1_valid,
  output logic        hdr1_pop,
  input  logic [1:0]  hdr1_kind,
  input  logic [7:0]  hdr1_window,
  input  logic [15:0] hdr1_tag,
  input  logic [6:0]  hdr1_slot,

  // configuration fields, with hdr0 when its kind is CONFIG
  input  logic [2:0]  cfg_op,
  input  logic [3:0]  cfg_size,
  input  logic [1:0]  cfg_mode,
  input  logic [16:0] cfg_count,
  input  logic [15:0] cfg_tail,

  // credit return pins
  input  logic        crd0_valid,
  input  logic [7:0]  crd0_window,
  input  logic [16:0] crd0_count,
  input  logic        crd1_valid,
  input  logic [7:0]  crd1_window,
  input  logic [16:0] crd1_count,

  // response pins
  output logic        rsp0_valid,
  output logic        rsp0_accept,
  output logic [15:0] rsp0_tag,
  output logic        rsp1_valid,
  output logic        rsp1_accept,
  output logic [15:0] rsp1_tag,

  // decisions to the stagings, in the cycle the response leaves
  output logic        dec0_valid,
  output logic        dec0_accept,
  output logic [1:0]  dec0_kind,
  output logic [6:0]  dec0_slot,
  output logic [7:0]  dec0_window,
  output logic [15:0] dec0_index,
  output logic        dec1_valid,
  output logic        dec1_accept,
  output logic [1:0]  dec1_kind,
  output logic [6:0]  dec1_slot,
  output logic [7:0]  dec1_window,
  output logic [15:0] dec1_index,

  // configuration results, with dec0 of a CONFIG
  output logic [36:0] cfg_result,

  // merges that clamped returned credits, one bit a bank
  output logic [CREDIT_BANKS-1:0] clamp_event
);

  localparam int BANK_BITS  = (CREDIT_BANKS == 2) ? 1 : (CREDIT_BANKS == 4) ? 2 : 3;
  localparam int ENTRY_BITS = 8 - BANK_BITS;
  localparam int ENTRIES    = 1 << ENTRY_BITS;

  localparam logic [1:0] KIND_PASTE  = 2'd0;
  localparam logic [1:0] KIND_CONFIG = 2'd1;

  localparam logic [2:0] OP_WRITE_CONTEXT = 3'd1;
  localparam logic [2:0] OP_WRITE_CREDIT  = 3'd3;
  localparam logic [2:0] OP_READ_CREDIT   = 3'd4;

  logic                                    wipe;

  // Queue heads
  logic                                    head0_paste;
  logic                                    head0_bank_config;
  logic                                    head0_bank_op;
  logic                                    head1_bank_op;
  logic [CREDIT_BANKS-1:0]                 head0_select;
  logic [CREDIT_BANKS-1:0]                 head1_select;
  logic                                    same_window;

  // Configuration fields in stages A and R
  logic                                    cfg_a_clk;
  logic                                    cfg_r_clk;
  logic                                    cfg_a_valid;
  logic                                    cfg_a_context;
  logic                                    cfg_a_credit;
  logic [1:0]                              cfg_a_mode;
  logic [3:0]                              cfg_a_size;
  logic [16:0]                             cfg_a_count;
  logic [15:0]                             cfg_a_tail;
  logic                                    cfg_r_context;
  logic                                    cfg_r_credit;
  logic [3:0]                              cfg_r_size;
  logic [16:0]                             cfg_r_count;
  logic [15:0]                             cfg_r_tail;

  // Banks
  logic [CREDIT_BANKS-1:0]                 lose0;
  logic [CREDIT_BANKS-1:0]                 lose1;
  logic [CREDIT_BANKS-1:0]                 take_valid;
  logic [CREDIT_BANKS-1:0][ENTRY_BITS-1:0] take_entry;
  logic [CREDIT_BANKS-1:0][16:0]           take_amount;
  logic [CREDIT_BANKS-1:0][ENTRIES-1:0]    pending;
  logic [CREDIT_BANKS-1:0]                 bank_accept0;
  logic [CREDIT_BANKS-1:0]                 bank_accept1;
  logic [CREDIT_BANKS-1:0][15:0]           bank_index0;
  logic [CREDIT_BANKS-1:0][15:0]           bank_index1;
  logic [CREDIT_BANKS-1:0][36:0]           bank_merged;

  // Configuration reply
  logic                                    merge0_valid;
  logic [1:0]                              merge0_kind;
  logic [CREDIT_BANKS-1:0]                 merge0_select;
  logic                                    cfg_result_clk;
  logic                                    cfg_done;
  logic [36:0]                             cfg_merged;

  // Hold the accumulator and the modes cleared through reset and the sweep
  assign wipe = rst | init_busy;

  // Classify the heads; only pastes and three configuration operations
  // use a bank, the rest pass through in order
  assign head0_paste       = hdr0_kind == KIND_PASTE;
  assign head0_bank_config = (hdr0_kind == KIND_CONFIG)
                           & ((cfg_op == OP_WRITE_CONTEXT) | (cfg_op == OP_WRITE_CREDIT) | (cfg_op == OP_READ_CREDIT));
  assign head0_bank_op     = hdr0_valid & (head0_paste | head0_bank_config);
  assign head1_bank_op     = hdr1_valid & (hdr1_kind == KIND_PASTE);
  assign same_window       = hdr0_window == hdr1_window;

  // Steer each head to its bank
  always_comb begin
    for (int bank = 0; bank < CREDIT_BANKS; bank++) begin
      head0_select[bank] = head0_bank_op & (hdr0_window[BANK_BITS-1:0] == BANK_BITS'(bank));
      head1_select[bank] = head1_bank_op & (hdr1_window[BANK_BITS-1:0] == BANK_BITS'(bank));
    end
  end

  // Take a head unless it lost its bank to the other port
  assign hdr0_pop = hdr0_valid & ~|lose0;
  assign hdr1_pop = hdr1_valid & ~|lose1;

  // Carry a configuration operation's fields beside the banks
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_a_valid <= 1'b0;
    end else begin
      cfg_a_valid <= hdr0_pop & head0_bank_config;
    end
  end

  cps_clock_gate u_gate_cfg_a (
    .clk         (clk),
    .enable      (hdr0_pop & head0_bank_config),
    .test_enable (scan_en),
    .gated_clk   (cfg_a_clk)
  );

  always_ff @(posedge cfg_a_clk) begin
    cfg_a_context <= cfg_op == OP_WRITE_CONTEXT;
    cfg_a_credit  <= cfg_op == OP_WRITE_CREDIT;
    cfg_a_mode    <= cfg_mode;
    cfg_a_size    <= cfg_size;
    cfg_a_count   <= cfg_count;
    cfg_a_tail    <= cfg_tail;
  end

  cps_clock_gate u_gate_cfg_r (
    .clk         (clk),
    .enable      (cfg_a_valid),
    .test_enable (scan_en),
    .gated_clk   (cfg_r_clk)
  );

  always_ff @(posedge cfg_r_clk) begin
    cfg_r_context <= cfg_a_context;
    cfg_r_credit  <= cfg_a_credit;
    cfg_r_size    <= cfg_a_size;
    cfg_r_count   <= cfg_a_count;
    cfg_r_tail    <= cfg_a_tail;
  end

  // Header pipelines and response flops
  cps_credit_port #(
    .CREDIT_BANKS (CREDIT_BANKS)
  ) u_port0 (
    .clk          (clk),
    .scan_en      (scan_en),
    .rst          (rst),
    .rst_n_pin    (rst_n_pin),
    .take         (hdr0_pop),
    .kind         (hdr0_kind),
    .window       (hdr0_window),
    .tag          (hdr0_tag),
    .slot         (hdr0_slot),
    .fixed_accept (hdr0_kind == KIND_CONFIG),
    .bank_select  (head0_select),
    .bank_accept  (bank_accept0),
    .bank_index   (bank_index0),
    .merge_valid  (merge0_valid),
    .merge_kind   (merge0_kind),
    .merge_select (merge0_select),
    .rsp_valid    (rsp0_valid),
    .rsp_accept   (rsp0_accept),
    .rsp_tag      (rsp0_tag),
    .dec_valid    (dec0_valid),
    .dec_accept   (dec0_accept),
    .dec_kind     (dec0_kind),
    .dec_slot     (dec0_slot),
    .dec_window   (dec0_window),
    .dec_index    (dec0_index)
  );

  cps_credit_port #(
    .CREDIT_BANKS (CREDIT_BANKS)
  ) u_port1 (
    .clk          (clk),
    .scan_en      (scan_en),
    .rst          (rst),
    .rst_n_pin    (rst_n_pin),
    .take         (hdr1_pop),
    .kind         (hdr1_kind),
    .window       (hdr1_window),
    .tag          (hdr1_tag),
    .slot         (hdr1_slot),
    .fixed_accept (1'b0),
    .bank_select  (head1_select),
    .bank_accept  (bank_accept1),
    .bank_index   (bank_index1),
    .merge_valid  (),
    .merge_kind   (),
    .merge_select (),
    .rsp_valid    (rsp1_valid),
    .rsp_accept   (rsp1_accept),
    .rsp_tag      (rsp1_tag),
    .dec_valid    (dec1_valid),
    .dec_accept   (dec1_accept),
    .dec_kind     (dec1_kind),
    .dec_slot     (dec1_slot),
    .dec_window   (dec1_window),
    .dec_index    (dec1_index)
  );

  // Credit banks
  for (genvar bank = 0; bank < CREDIT_BANKS; bank++) begin : banks
    cps_credit_bank #(
      .CREDIT_BANKS (CREDIT_BANKS)
    ) u_bank (
      .clk            (clk),
      .scan_en        (scan_en),
      .rst            (rst),
      .wipe           (wipe),
      .init_busy      (init_busy),
      .init_index     (init_index),
      .request0       (head0_select[bank]),
      .request0_paste (head0_paste),
      .request0_entry (hdr0_window[7:BANK_BITS]),
      .request1       (head1_select[bank]),
      .request1_entry (hdr1_window[7:BANK_BITS]),
      .same_window    (same_window),
      .lose0          (lose0[bank]),
      .lose1          (lose1[bank]),
      .cfg_a_context  (cfg_a_context),
      .cfg_a_mode     (cfg_a_mode),
      .cfg_r_context  (cfg_r_context),
      .cfg_r_credit   (cfg_r_credit),
      .cfg_r_size     (cfg_r_size),
      .cfg_r_count    (cfg_r_count),
      .cfg_r_tail     (cfg_r_tail),
      .take_valid     (take_valid[bank]),
      .take_entry     (take_entry[bank]),
      .take_amount    (take_amount[bank]),
      .pending        (pending[bank]),
      .accept0        (bank_accept0[bank]),
      .accept1        (bank_accept1[bank]),
      .index0         (bank_index0[bank]),
      .index1         (bank_index1[bank]),
      .merged         (bank_merged[bank]),
      .clamp_event    (clamp_event[bank])
    );
  end

  // Return accumulator
  cps_credit_accumulator #(
    .CREDIT_BANKS (CREDIT_BANKS)
  ) u_accumulator (
    .clk         (clk),
    .scan_en     (scan_en),
    .rst         (rst),
    .wipe        (wipe),
    .live        (live),
    .crd0_valid  (crd0_valid),
    .crd0_window (crd0_window),
    .crd0_count  (crd0_count),
    .crd1_valid  (crd1_valid),
    .crd1_window (crd1_window),
    .crd1_count  (crd1_count),
    .take_valid  (take_valid),
    .take_entry  (take_entry),
    .take_amount (take_amount),
    .pending     (pending)
  );

  // Keep the credit state after a configuration operation for its reply
  assign cfg_done = merge0_valid & (merge0_kind == KIND_CONFIG);

  always_comb begin
    cfg_merged = 37'd0;
    for (int bank = 0; bank < CREDIT_BANKS; bank++) begin
      cfg_merged = cfg_merged | ({37{merge0_select[bank]}} & bank_merged[bank]);
    end
  end

  cps_clock_gate u_gate_cfg_result (
    .clk         (clk),
    .enable      (cfg_done),
    .test_enable (scan_en),
    .gated_clk   (cfg_result_clk)
  );

  always_ff @(posedge cfg_result_clk) begin
    cfg_result <= cfg_merged;
  end

endmodule
