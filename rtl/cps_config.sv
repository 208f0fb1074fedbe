// Configuration and status

module cps_config #(
  parameter int CREDIT_BANKS = 4
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,

  // packets in the ingress 0 beat register
  input  logic                    packet_first,
  input  logic                    packet_last,
  input  logic                    packet_clean,
  input  logic [255:0]            packet_data,
  output logic                    packet_accept,
  output logic [7:0]              packet_window,
  output logic                    packet_busy,

  // fields of the oldest packet, for the credit engine
  output logic [2:0]              cfg_op,
  output logic [3:0]              cfg_size,
  output logic [1:0]              cfg_mode,
  output logic [16:0]             cfg_count,
  output logic [15:0]             cfg_tail,

  // decisions of port 0
  input  logic                    dec_valid,
  input  logic [1:0]              dec_kind,
  input  logic [6:0]              dec_slot,
  input  logic [36:0]             cfg_result,
  output logic                    dec_hold,

  // check bit error masks
  output logic                    mask_load,
  output logic [7:0]              mask [2],

  // context copies
  output logic [1:0]              context_write,
  output logic                    context_read,
  output logic [7:0]              context_window,
  output logic [55:0]             context_data,
  input  logic [1:0]              context_grant,
  input  logic                    context_read_done,
  input  logic [55:0]             context_read_data,

  // read reply line, pushed from the packet's own slot in staging 0
  output logic                    reply_release,
  output logic [6:0]              reply_slot,
  output logic [63:0]             reply_value,
  output logic [7:0]              reply_check,
  output logic [47:0]             reply_address,
  output logic [7:0]              reply_target,
  input  logic                    reply_done,
  input  logic                    reply_wait,

  // status events
  input  logic [2:0]              ingress_corrected [2],
  input  logic [2:0]              ingress_uncorrectable [2],
  input  logic [1:0]              framing_error,
  input  logic [2:0]              staging_corrected [2],
  input  logic [2:0]              staging_uncorrectable [2],
  input  logic [CREDIT_BANKS-1:0] clamp_event
);

  localparam logic [1:0] KIND_CONFIG = 2'd1;

  localparam logic [3:0] OP_WRITE_CONTEXT = 4'd1;
  localparam logic [3:0] OP_READ_CONTEXT = 4'd2;
  localparam logic [3:0] OP_WRITE_CREDIT = 4'd3;
  localparam logic [3:0] OP_READ_CREDIT = 4'd4;
  localparam logic [3:0] OP_READ_STATUS = 4'd5;
  localparam logic [3:0] OP_WRITE_MASK = 4'd6;

  // Packet queue of two. The newest entry is decided when its second beat
  // is checked, the oldest is carried out when the engine decides it.
  logic [3:0]  op_q [2];
  logic [7:0]  window_q [2];
  logic [7:0]  counter_q [2];
  logic [55:0] context_q [2];
  logic [16:0] count_q [2];
  logic [15:0] tail_q [2];
  logic [47:0] address_q [2];
  logic [7:0]  target_q [2];
  logic        decided_q [2];
  logic        head_q;
  logic [1:0]  held_q;
  logic        newest;
  logic        fields_ok;
  logic        drop;
  logic        retire;
  logic        capture_at;

  assign newest = head_q ^ (held_q == 2'd2);

  // Check the operation and its fields
  always_comb begin
    case (op_q[newest])
      OP_WRITE_CONTEXT: fields_ok = context_q[newest][45:42] <= 4'd10 && context_q[newest][55:54] != 2'd2;
      OP_READ_CONTEXT: fields_ok = 1'b1;
      OP_WRITE_CREDIT: fields_ok = 1'b1;
      OP_READ_CREDIT: fields_ok = 1'b1;
      OP_READ_STATUS: fields_ok = counter_q[newest] <= 8'd11;
      OP_WRITE_MASK: fields_ok = 1'b1;
      default: fields_ok = 1'b0;
    endcase
  end

  assign packet_accept = packet_clean & fields_ok;
  assign packet_window = window_q[newest];
  assign drop = packet_last & !packet_accept;
  assign capture_at = head_q ^ ((held_q - 2'(drop)) == 2'd1);

  // Capture words 0 to 3 from the first beat, one clock gate an entry
  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic entry_clk;

    cps_clock_gate u_gate (
      .clk         (clk),
      .enable      (packet_first & (capture_at == (e == 1))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [3:0]  op_entry_q;
    logic [7:0]  window_entry_q;
    logic [7:0]  counter_entry_q;
    logic [55:0] context_entry_q;
    logic [16:0] count_entry_q;
    logic [15:0] tail_entry_q;
    logic [47:0] address_entry_q;
    logic [7:0]  target_entry_q;

    always_ff @(posedge entry_clk) begin
      op_entry_q <= packet_data[3:0];
      window_entry_q <= packet_data[11:4];
      counter_entry_q <= packet_data[19:12];
      context_entry_q <= packet_data[119:64];
      count_entry_q <= packet_data[144:128];
      tail_entry_q <= packet_data[160:145];
      address_entry_q <= packet_data[239:192];
      target_entry_q <= packet_data[247:240];
    end

    assign op_q[e] = op_entry_q;
    assign window_q[e] = window_entry_q;
    assign counter_q[e] = counter_entry_q;
    assign context_q[e] = context_entry_q;
    assign count_q[e] = count_entry_q;
    assign tail_q[e] = tail_entry_q;
    assign address_q[e] = address_entry_q;
    assign target_q[e] = target_entry_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_q <= 1'b0;
      held_q <= '0;
      decided_q[0] <= 1'b0;
      decided_q[1] <= 1'b0;
    end else begin
      held_q <= held_q + 2'(packet_first) - 2'(drop) - 2'(retire);
      if (retire) begin
        head_q <= !head_q;
        decided_q[head_q] <= 1'b0;
      end
      if (packet_last & packet_accept) begin
        decided_q[newest] <= 1'b1;
      end
    end
  end

  // Port 0 takes no beat while a decided packet waits to be carried out
  assign packet_busy = held_q != 2'd0 & decided_q[head_q];

  // The write mask operation acts at once on the next lines written
  assign mask_load = packet_last & packet_accept & op_q[newest] == OP_WRITE_MASK;
  assign mask[0] = packet_data[7:0];
  assign mask[1] = packet_data[15:8];

  assign cfg_op = op_q[head_q][2:0];
  assign cfg_size = context_q[head_q][45:42];
  assign cfg_mode = context_q[head_q][55:54];
  assign cfg_count = count_q[head_q];
  assign cfg_tail = tail_q[head_q];

  // Carry out the oldest packet once the engine has decided it
  typedef enum logic [1:0] {
    RUN_IDLE,
    RUN_WRITE,
    RUN_READ,
    RUN_REPLY
  } run_state_t;

  run_state_t  run_q;
  logic        dec_config;
  logic        is_reply_op;
  logic [1:0]  write_left_q;
  logic        read_asked_q;
  logic        release_q;
  logic [6:0]  slot_q;
  logic [63:0] value_q;
  logic [15:0] status [12];
  logic [15:0] status_read;

  assign dec_config = dec_valid & dec_kind == KIND_CONFIG;
  assign is_reply_op = op_q[head_q] == OP_READ_CONTEXT | op_q[head_q] == OP_READ_CREDIT
                     | op_q[head_q] == OP_READ_STATUS;
  assign dec_hold = dec_config & is_reply_op;

  always_ff @(posedge clk) begin
    if (rst) begin
      run_q <= RUN_IDLE;
      write_left_q <= '0;
      read_asked_q <= 1'b0;
      release_q <= 1'b0;
    end else begin
      if (reply_release) begin
        release_q <= 1'b0;
      end
      case (run_q)
        RUN_IDLE: begin
          if (dec_config) begin
            case (op_q[head_q])
              OP_WRITE_CONTEXT: begin
                run_q <= RUN_WRITE;
                write_left_q <= 2'b11;
              end
              OP_READ_CONTEXT: begin
                run_q <= RUN_READ;
                read_asked_q <= 1'b0;
              end
              OP_READ_CREDIT: begin
                run_q <= RUN_REPLY;
                release_q <= 1'b1;
              end
              OP_READ_STATUS: begin
                run_q <= RUN_REPLY;
                release_q <= 1'b1;
              end
              default: begin
                run_q <= RUN_IDLE;
              end
            endcase
          end
        end
        RUN_WRITE: begin
          write_left_q <= write_left_q & ~context_grant;
          if ((write_left_q & ~context_grant) == 2'b00) begin
            run_q <= RUN_IDLE;
          end
        end
        RUN_READ: begin
          if (context_grant[0]) begin
            read_asked_q <= 1'b1;
          end
          if (context_read_done) begin
            run_q <= RUN_REPLY;
            release_q <= 1'b1;
          end
        end
        RUN_REPLY: begin
          if (reply_done) begin
            run_q <= RUN_IDLE;
          end
        end
        default: begin
          run_q <= RUN_IDLE;
        end
      endcase
    end
  end

  // Retire a packet when its action is complete
  always_comb begin
    retire = 1'b0;
    case (run_q)
      RUN_IDLE: retire = dec_config & !is_reply_op & op_q[head_q] != OP_WRITE_CONTEXT;
      RUN_WRITE: retire = (write_left_q & ~context_grant) == 2'b00;
      RUN_REPLY: retire = reply_done;
      default: retire = 1'b0;
    endcase
  end

  assign context_write = run_q == RUN_WRITE ? write_left_q : 2'b00;
  assign context_read = run_q == RUN_READ & !read_asked_q;
  assign context_window = window_q[head_q];
  assign context_data = context_q[head_q];

  // Reply value, taken when the engine decides a read or when the context
  // word comes back
  always_ff @(posedge clk) begin
    if (run_q == RUN_IDLE & dec_config) begin
      slot_q <= dec_slot;
      if (op_q[head_q] == OP_READ_CREDIT) begin
        value_q <= {27'h0, cfg_result};
      end else begin
        value_q <= {48'h0, status_read};
      end
    end else if (run_q == RUN_READ & context_read_done) begin
      value_q <= {8'h00, context_read_data};
    end
  end

  // Counter numbers above 11 are refused when the packet is decided
  always_comb begin
    status_read = '0;
    for (int n = 0; n < 12; n++) begin
      if (counter_q[head_q] == 8'(n)) begin
        status_read = status[n];
      end
    end
  end

  cps_secded_enc u_reply_check (
    .data  (value_q),
    .check (reply_check)
  );

  // A reply is released in a cycle without a decision, once its line has
  // closed (reply_wait: a line decided before its close still waits to be
  // written)
  assign reply_release = release_q & !dec_valid & !reply_wait;
  assign reply_slot = slot_q;
  assign reply_value = value_q;
  assign reply_address = address_q[head_q];
  assign reply_target = target_q[head_q];

  // Status counters, behind clock gates, saturating at 65,535
  logic [3:0] event_q [12];
  logic [3:0] clamps;

  always_comb begin
    clamps = '0;
    for (int b = 0; b < CREDIT_BANKS; b++) begin
      clamps = clamps + 4'(clamp_event[b]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int n = 0; n < 12; n++) begin
        event_q[n] <= '0;
      end
    end else begin
      event_q[0] <= 4'(ingress_corrected[0]);
      event_q[1] <= 4'(ingress_corrected[1]);
      event_q[2] <= 4'(ingress_uncorrectable[0]);
      event_q[3] <= 4'(ingress_uncorrectable[1]);
      event_q[4] <= 4'(framing_error[0]);
      event_q[5] <= 4'(framing_error[1]);
      event_q[6] <= clamps;
      event_q[7] <= 4'(drop);
      event_q[8] <= 4'(staging_corrected[0]);
      event_q[9] <= 4'(staging_corrected[1]);
      event_q[10] <= 4'(staging_uncorrectable[0]);
      event_q[11] <= 4'(staging_uncorrectable[1]);
    end
  end

  for (genvar n = 0; n < 12; n++) begin : g_status
    logic        counter_clk;
    logic [15:0] total_q;
    logic [16:0] sum;

    cps_clock_gate u_gate (
      .clk         (clk),
      .enable      (rst | (event_q[n] != 4'd0)),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    assign sum = {1'b0, total_q} + 17'(event_q[n]);

    always_ff @(posedge counter_clk) begin
      if (rst) begin
        total_q <= '0;
      end else begin
        total_q <= sum[16] ? 16'hffff : sum[15:0];
      end
    end

    assign status[n] = total_q;
  end

endmodule
