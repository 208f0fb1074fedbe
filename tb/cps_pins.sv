// Alliston-CPS testbench pins

interface cps_pins;
  timeunit 1ns;
  timeprecision 1ps;

  logic         clk;
  logic         rst_n;

  // Outputs of the design
  logic         ing_ready [2];
  logic         push_valid [2];
  logic         push_first [2];
  logic [59:0]  push_cmd [2];
  logic [287:0] push_data [2];
  logic         rsp_valid [2];
  logic         rsp_accept [2];
  logic [15:0]  rsp_tag [2];

  // One return placed in the cycle where ing0_ready first rises, which the
  // bench cannot know an edge ahead
  logic         rise_armed;
  int           rise_port;
  logic [7:0]   rise_window;
  logic [16:0]  rise_count;
endinterface
