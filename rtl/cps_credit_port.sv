// Credit engine header pipeline of one port

module cps_credit_port #(
  parameter int CREDIT_BANKS = 4
) (
  input  logic                         clk,
  input  logic                         scan_en,
  input  logic                         rst,
  input  logic                         rst_n_pin,

  // header taken from the queue head
  input  logic                         take,
  input  logic [1:0]                   kind,
  input  logic [7:0]                   window,
  input  logic [15:0]                  tag,
  input  logic [6:0]                   slot,
  input  logic                         fixed_accept,
  input  logic [CREDIT_BANKS-1:0]      bank_select,

  // merge outcome of every bank for this port
  input  logic [CREDIT_BANKS-1:0]      bank_accept,
  input  logic [CREDIT_BANKS-1:0][15:0] bank_index,

  // header in the merge stage
  output logic                         merge_valid,
  output logic [1:0]                   merge_kind,
  output logic [CREDIT_BANKS-1:0]      merge_select,

  // response pin flops
  output logic                         rsp_valid,
  output logic                         rsp_accept,
  output logic [15:0]                  rsp_tag,

  // decision to the staging
  output logic                         dec_valid,
  output logic                         dec_accept,
  output logic [1:0]                   dec_kind,
  output logic [6:0]                   dec_slot,
  output logic [7:0]                   dec_window,
  output logic [15:0]                  dec_index
);

  logic                    a_valid;
  logic [1:0]              a_kind;
  logic [7:0]              a_window;
  logic [15:0]             a_tag;
  logic [6:0]              a_slot;
  logic                    a_fixed_accept;
  logic [CREDIT_BANKS-1:0] a_select;

  logic                    r_valid;
  logic [1:0]              r_kind;
  logic [7:0]              r_window;
  logic [15:0]             r_tag;
  logic [6:0]              r_slot;
  logic                    r_fixed_accept;
  logic [CREDIT_BANKS-1:0] r_select;

  logic                    d_valid;
  logic [1:0]              d_kind;
  logic [7:0]              d_window;
  logic [15:0]             d_tag;
  logic [6:0]              d_slot;
  logic                    d_fixed_accept;
  logic [CREDIT_BANKS-1:0] d_select;

  logic                    a_clk;
  logic                    r_clk;
  logic                    d_clk;
  logic                    out_clk;
  logic                    leaving;
  logic                    accept;
  logic [15:0]             index;

  // Track the header through stages A, R and D
  always_ff @(posedge clk) begin
    if (rst) begin
      a_valid <= 1'b0;
      r_valid <= 1'b0;
      d_valid <= 1'b0;
    end else begin
      a_valid <= take;
      r_valid <= a_valid;
      d_valid <= r_valid;
    end
  end

  cps_clock_gate u_gate_a (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (a_clk)
  );

  always_ff @(posedge a_clk) begin
    a_kind         <= kind;
    a_window       <= window;
    a_tag          <= tag;
    a_slot         <= slot;
    a_fixed_accept <= fixed_accept;
    a_select       <= bank_select;
  end

  cps_clock_gate u_gate_r (
    .clk         (clk),
    .enable      (a_valid),
    .test_enable (scan_en),
    .gated_clk   (r_clk)
  );

  always_ff @(posedge r_clk) begin
    r_kind         <= a_kind;
    r_window       <= a_window;
    r_tag          <= a_tag;
    r_slot         <= a_slot;
    r_fixed_accept <= a_fixed_accept;
    r_select       <= a_select;
  end

  cps_clock_gate u_gate_d (
    .clk         (clk),
    .enable      (r_valid),
    .test_enable (scan_en),
    .gated_clk   (d_clk)
  );

  always_ff @(posedge d_clk) begin
    d_kind         <= r_kind;
    d_window       <= r_window;
    d_tag          <= r_tag;
    d_slot         <= r_slot;
    d_fixed_accept <= r_fixed_accept;
    d_select       <= r_select;
  end

  assign merge_valid  = d_valid;
  assign merge_kind   = d_kind;
  assign merge_select = d_select;

  // Take the decision of the header's bank, if it used one
  always_comb begin
    accept = d_fixed_accept;
    index  = 16'd0;
    for (int bank = 0; bank < CREDIT_BANKS; bank++) begin
      accept = accept | (d_select[bank] & bank_accept[bank]);
      index  = index | ({16{d_select[bank]}} & bank_index[bank]);
    end
  end

  // Load the response and decision flops; the valid flops clear at the
  // first edge that samples the reset pin low
  assign leaving = rst_n_pin & d_valid;

  always_ff @(posedge clk) begin
    rsp_valid  <= leaving;
    rsp_accept <= leaving & accept;
    dec_valid  <= leaving;
    dec_accept <= leaving & accept;
  end

  cps_clock_gate u_gate_out (
    .clk         (clk),
    .enable      (d_valid),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    rsp_tag    <= d_tag;
    dec_kind   <= d_kind;
    dec_slot   <= d_slot;
    dec_window <= d_window;
    dec_index  <= index;
  end

endmodule
