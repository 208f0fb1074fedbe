// Alliston-CPS top-level testbench

module tb;
  timeunit 1ns;
  timeprecision 1ps;

  import cps_runs_pkg::*;

  real period_ns;
  cps_pins pins ();
  cps_runs bench;
  logic [15:0] scan_out;

  // Inputs of the design
  logic         ing_valid [2];
  logic         ing_first [2];
  logic [47:0]  ing_hdr [2];
  logic [287:0] ing_data [2];
  logic         push_credit [2];
  logic         crd_drive_valid [2];
  logic [7:0]   crd_drive_window [2];
  logic [16:0]  crd_drive_count [2];
  logic         crd_valid [2];
  logic [7:0]   crd_window [2];
  logic [16:0]  crd_count [2];
  logic         ready_seen;

  // One return lands in the cycle where ing0_ready first rises
  logic rise_now;
  assign rise_now = pins.rise_armed && pins.ing_ready[0] === 1'b1 && !ready_seen;
  assign crd_valid[0] = (rise_now && pins.rise_port == 0) ? 1'b1 : crd_drive_valid[0];
  assign crd_window[0] = (rise_now && pins.rise_port == 0) ? pins.rise_window : crd_drive_window[0];
  assign crd_count[0] = (rise_now && pins.rise_port == 0) ? pins.rise_count : crd_drive_count[0];
  assign crd_valid[1] = (rise_now && pins.rise_port == 1) ? 1'b1 : crd_drive_valid[1];
  assign crd_window[1] = (rise_now && pins.rise_port == 1) ? pins.rise_window : crd_drive_window[1];
  assign crd_count[1] = (rise_now && pins.rise_port == 1) ? pins.rise_count : crd_drive_count[1];

  cps_top dut (
    .clk          (pins.clk),
    .rst_n        (pins.rst_n),
    .scan_en      (1'b0),
    .scan_in      (16'h0000),
    .scan_out     (scan_out),
    .ing0_valid   (ing_valid[0]),
    .ing0_first   (ing_first[0]),
    .ing0_ready   (pins.ing_ready[0]),
    .ing0_hdr     (ing_hdr[0]),
    .ing0_data    (ing_data[0]),
    .push0_valid  (pins.push_valid[0]),
    .push0_first  (pins.push_first[0]),
    .push0_cmd    (pins.push_cmd[0]),
    .push0_data   (pins.push_data[0]),
    .push0_credit (push_credit[0]),
    .rsp0_valid   (pins.rsp_valid[0]),
    .rsp0_accept  (pins.rsp_accept[0]),
    .rsp0_tag     (pins.rsp_tag[0]),
    .rsp1_valid   (pins.rsp_valid[1]),
    .rsp1_accept  (pins.rsp_accept[1]),
    .rsp1_tag     (pins.rsp_tag[1]),
    .crd0_valid   (crd_valid[0]),
    .crd0_window  (crd_window[0]),
    .crd0_count   (crd_count[0]),
    .crd1_valid   (crd_valid[1]),
    .crd1_window  (crd_window[1]),
    .crd1_count   (crd_count[1]),
    .push1_valid  (pins.push_valid[1]),
    .push1_first  (pins.push_first[1]),
    .push1_cmd    (pins.push_cmd[1]),
    .push1_data   (pins.push_data[1]),
    .push1_credit (push_credit[1]),
    .ing1_valid   (ing_valid[1]),
    .ing1_first   (ing_first[1]),
    .ing1_ready   (pins.ing_ready[1]),
    .ing1_hdr     (ing_hdr[1]),
    .ing1_data    (ing_data[1])
  );

  // Take in the cycle that ends and apply the bench's inputs for the next
  always @(posedge pins.clk) begin
    if (bench != null && !bench.finished) begin
      bench.step();
      for (int p = 0; p < 2; p++) begin
        ing_valid[p] <= bench.drive_ing_valid[p];
        ing_first[p] <= bench.drive_ing_first[p];
        ing_hdr[p] <= bench.drive_ing_hdr[p];
        ing_data[p] <= bench.drive_ing_data[p];
        crd_drive_valid[p] <= bench.drive_crd_valid[p];
        crd_drive_window[p] <= bench.drive_crd_window[p];
        crd_drive_count[p] <= bench.drive_crd_count[p];
        push_credit[p] <= bench.drive_push_credit[p];
      end
      ready_seen <= bench.init_done;
    end
  end

  initial begin
    string test_name;
    int seed;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.888;
    if (!$value$plusargs("test=%s", test_name)) test_name = "selftest";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    $display("run %s seed %0d period %0.3f ns", test_name, seed, period_ns);

    // Hold reset from time 0 with every input idle
    pins.clk = 1'b0;
    pins.rst_n = 1'b0;
    pins.rise_armed = 1'b0;
    pins.rise_port = 0;
    pins.rise_window = '0;
    pins.rise_count = '0;
    ready_seen = 1'b0;
    for (int p = 0; p < 2; p++) begin
      ing_valid[p] = 1'b0;
      ing_first[p] = 1'b0;
      ing_hdr[p] = '0;
      ing_data[p] = '0;
      crd_drive_valid[p] = 1'b0;
      crd_drive_window[p] = '0;
      crd_drive_count[p] = '0;
      push_credit[p] = 1'b0;
    end

    bench = new(pins, test_name, seed);
    fork
      forever #(period_ns / 2.0) pins.clk = ~pins.clk;
    join_none
    bench.run();
    $finish;
  end

endmodule
