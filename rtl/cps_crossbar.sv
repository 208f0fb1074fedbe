// Push crossbar pairing

module cps_crossbar (
  input  logic       clk,
  input  logic       rst,

  // lines ready in each staging for each push port, [staging][port]
  input  logic [1:0] line_ready [2],
  input  logic [1:0] credit_ok,

  // pairing, valid in the cycles where phase is 0
  output logic       phase,
  output logic [1:0] pair_now,
  output logic [1:0] pair_port_now,
  output logic [1:0] take_credit
);

  // Pair every other cycle. Take the pairing that serves more push ports,
  // and on a tie swap the stagings between the ports from one frame to the
  // next, so each port takes turns over the stagings that hold its lines.
  logic       swap_q;
  logic [1:0] wanted [2];
  logic [1:0] straight;
  logic [1:0] crossed;
  logic       tie;
  logic       use_crossed;

  assign wanted[0] = line_ready[0] & credit_ok;
  assign wanted[1] = line_ready[1] & credit_ok;
  assign straight = 2'(wanted[0][0]) + 2'(wanted[1][1]);
  assign crossed = 2'(wanted[0][1]) + 2'(wanted[1][0]);
  assign tie = straight == crossed;
  assign use_crossed = (crossed > straight) | (tie & swap_q);

  assign pair_now[0] = !phase & (use_crossed ? wanted[0][1] : wanted[0][0]);
  assign pair_now[1] = !phase & (use_crossed ? wanted[1][0] : wanted[1][1]);
  assign pair_port_now[0] = use_crossed;
  assign pair_port_now[1] = !use_crossed;

  assign take_credit[0] = (pair_now[0] & !pair_port_now[0]) | (pair_now[1] & !pair_port_now[1]);
  assign take_credit[1] = (pair_now[0] & pair_port_now[0]) | (pair_now[1] & pair_port_now[1]);

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= 1'b0;
      swap_q <= 1'b0;
    end else begin
      phase <= !phase;
      if (!phase & tie & straight != 2'd0) begin
        swap_q <= !swap_q;
      end
    end
  end

endmodule
