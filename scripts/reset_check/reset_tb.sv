// Reset and initialization testbench of the netlist

`timescale 1ns/1ps

module reset_tb;

  localparam real    PERIOD_NS = 0.888;
  localparam integer RESET_EDGES = 4;
  localparam integer INIT_LIMIT = 300;
  localparam integer AFTER_READY = 32;
  localparam integer WATCHED = 8;

  reg  clk;
  reg  rst_n;
  wire ing0_ready, ing1_ready;
  wire push0_valid, push1_valid, push0_first, push1_first;
  wire rsp0_valid, rsp1_valid;
  wire [15:0] scan_out;

  // Hold every other input idle
  cps_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .scan_in      (16'd0),
    .scan_out     (scan_out),
    .ing0_valid   (1'b0),
    .ing0_first   (1'b0),
    .ing0_ready   (ing0_ready),
    .ing0_hdr     (48'd0),
    .ing0_data    (288'd0),
    .ing1_valid   (1'b0),
    .ing1_first   (1'b0),
    .ing1_ready   (ing1_ready),
    .ing1_hdr     (48'd0),
    .ing1_data    (288'd0),
    .push0_valid  (push0_valid),
    .push0_first  (push0_first),
    .push0_cmd    (),
    .push0_data   (),
    .push0_credit (1'b0),
    .push1_valid  (push1_valid),
    .push1_first  (push1_first),
    .push1_cmd    (),
    .push1_data   (),
    .push1_credit (1'b0),
    .rsp0_valid   (rsp0_valid),
    .rsp0_accept  (),
    .rsp0_tag     (),
    .rsp1_valid   (rsp1_valid),
    .rsp1_accept  (),
    .rsp1_tag     (),
    .crd0_valid   (1'b0),
    .crd0_window  (8'd0),
    .crd0_count   (17'd0),
    .crd1_valid   (1'b0),
    .crd1_window  (8'd0),
    .crd1_count   (17'd0)
  );

  // Ready and valid flags clear at the first edge of reset, the first flags
  // with the rest of the block at the second
  wire [WATCHED-1:0] watched = {push1_first, push0_first, rsp1_valid, rsp0_valid,
                                push1_valid, push0_valid, ing1_ready, ing0_ready};
  wire [WATCHED-1:0] early = 8'b0011_1111;

  function automatic [8*12-1:0] name(input integer index);
    case (index)
      0: name = "ing0_ready";
      1: name = "ing1_ready";
      2: name = "push0_valid";
      3: name = "push1_valid";
      4: name = "rsp0_valid";
      5: name = "rsp1_valid";
      6: name = "push0_first";
      7: name = "push1_first";
      default: name = "?";
    endcase
  endfunction

  integer edge_count, released, index, failures, unknown_at_start, limit;
  integer ready_edge [0:1];
  reg initialized;

  task automatic fail(input [8*12-1:0] port, input [8*40-1:0] what);
    failures = failures + 1;
    if (failures <= 20)
      $display("reset: FAIL edge %0d: %0s %0s (%b)", edge_count, port, what, watched);
  endtask

  initial begin
    clk = 1'b0;
    rst_n = 1'b0;
    edge_count = 0;
    failures = 0;
    initialized = 1'b0;
    ready_edge[0] = -1;
    ready_edge[1] = -1;
    released = RESET_EDGES + 1;
    limit = RESET_EDGES + INIT_LIMIT;

    // Check the start from X, without which the run proves nothing
    #(PERIOD_NS / 4);
    unknown_at_start = 0;
    for (index = 0; index < WATCHED; index = index + 1)
      if (watched[index] === 1'bx)
        unknown_at_start = unknown_at_start + 1;
    $display("reset: %0d of %0d watched outputs are X before the first edge", unknown_at_start, WATCHED);
    if (unknown_at_start == 0) begin
      failures = failures + 1;
      $display("reset: FAIL the design does not start from X, so the check proves nothing");
    end

    // Hold reset, release it between edges, and watch each cycle from the middle
    while (edge_count < limit + AFTER_READY && !(ready_edge[0] >= 0 && ready_edge[1] >= 0
          && edge_count >= ready_edge[0] + AFTER_READY && edge_count >= ready_edge[1] + AFTER_READY)) begin
      #(PERIOD_NS / 4) clk = 1'b1;
      edge_count = edge_count + 1;
      #(PERIOD_NS / 4);
      if (edge_count == RESET_EDGES) begin
        rst_n = 1'b1;
        $display("reset: rst_n released after %0d edges", RESET_EDGES);
      end
      for (index = 0; index < 2; index = index + 1)
        if (ready_edge[index] < 0 && watched[index] === 1'b1) begin
          ready_edge[index] = edge_count;
          $display("reset: %0s rises at edge %0d, %0d after rst_n is first sampled 1",
                   name(index), edge_count, edge_count - released);
        end
      initialized = ready_edge[0] >= 0 || ready_edge[1] >= 0;
      for (index = 0; index < WATCHED; index = index + 1) begin
        if (edge_count >= (early[index] ? 1 : 2) && (watched[index] === 1'bx || watched[index] === 1'bz))
          fail(name(index), watched[index] === 1'bz ? "is Z" : "is X");
        if (early[index] && index >= 2 && !initialized && watched[index] === 1'b1)
          fail(name(index), "is 1 during reset or initialization");
      end
      if (edge_count % 100 == 0)
        $display("reset: edge %0d", edge_count);
      #(PERIOD_NS / 4) clk = 1'b0;
      #(PERIOD_NS / 4);
    end

    for (index = 0; index < 2; index = index + 1)
      if (ready_edge[index] < 0 || ready_edge[index] > limit) begin
        failures = failures + 1;
        $display("reset: FAIL %0s does not rise within %0d edges of release", name(index), INIT_LIMIT);
      end
    if (failures == 0) begin
      $display("reset: PASS %0d edges, no watched output X or Z from the first reset edge", edge_count);
    end else begin
      $display("reset: FAIL %0d faults in %0d edges", failures, edge_count);
      $error("reset check failed");
    end
    $finish;
  end

endmodule
