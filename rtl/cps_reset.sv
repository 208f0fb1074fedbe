// Reset and initialization

module cps_reset (
  input  logic       clk,
  input  logic       rst_n_pin,
  output logic       rst,
  output logic       init_busy,
  output logic [7:0] init_index,
  output logic       live,
  output logic       live_next
);

  // The sweep takes 256 cycles. Four more let the last context and bank
  // writes land before the ports open.
  localparam logic [8:0] LAST_STEP = 9'd259;

  logic [8:0] step_q;
  logic       done_q;

  // Retime the reset pin
  always_ff @(posedge clk) begin
    rst <= !rst_n_pin;
  end

  // Sweep every window index once after reset
  always_ff @(posedge clk) begin
    if (rst) begin
      step_q <= '0;
      init_busy <= 1'b1;
      done_q <= 1'b0;
    end else if (!done_q) begin
      step_q <= step_q + 9'd1;
      init_busy <= step_q < 9'd255;
      done_q <= step_q == LAST_STEP - 9'd1;
    end
  end

  assign init_index = step_q[7:0];

  // Open the block once the sweep is over. The raw pin closes it at the
  // first edge that samples reset, together with the ready and valid flops.
  assign live_next = rst_n_pin & done_q;

  always_ff @(posedge clk) begin
    live <= live_next;
  end

endmodule
