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

endmodule
