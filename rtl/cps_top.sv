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

endmodule
