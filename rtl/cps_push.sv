// Push port

module cps_push #(
  parameter bit PORT = 1'b0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_n_pin,
  input  logic         scan_en,

  // beats and line commands of both stagings
  input  logic [1:0]   beat_valid,
  input  logic [1:0]   beat_second,
  input  logic [1:0]   beat_port,
  input  logic [287:0] beat_data [2],
  input  logic [1:0]   line_valid,
  input  logic [1:0]   line_port,
  input  logic [59:0]  line_cmd [2],

  // fabric credits, taken at pairing
  input  logic         take_credit,
  output logic         credit_ok,

  // pins
  output logic         push_valid,
  output logic         push_first,
  output logic [59:0]  push_cmd,
  output logic [287:0] push_data,
  input  logic         push_credit
);

  // Line buffer. Beats of the next line overwrite a slot only at or after
  // the edge that sends the slot's previous beat.
  logic [1:0]   load_first;
  logic [1:0]   load_second;
  logic         first_clk;
  logic         second_clk;
  logic [287:0] first_beat_q;
  logic [287:0] second_beat_q;

  for (genvar s = 0; s < 2; s++) begin : g_staging
    assign load_first[s] = beat_valid[s] & !beat_second[s] & (beat_port[s] == PORT);
    assign load_second[s] = beat_valid[s] & beat_second[s] & (beat_port[s] == PORT);
  end

  cps_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (|load_first),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  cps_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (|load_second),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge first_clk) begin
    first_beat_q <= load_first[1] ? beat_data[1] : beat_data[0];
  end

  always_ff @(posedge second_clk) begin
    second_beat_q <= load_second[1] ? beat_data[1] : beat_data[0];
  end

  // Send the two beats of a line on consecutive cycles
  logic [1:0] offered;
  logic       send_first;
  logic       send_second_q;
  logic [59:0] command;

  assign offered[0] = line_valid[0] & (line_port[0] == PORT);
  assign offered[1] = line_valid[1] & (line_port[1] == PORT);
  assign send_first = |offered;
  assign command = offered[1] ? line_cmd[1] : line_cmd[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      send_second_q <= 1'b0;
    end else begin
      send_second_q <= send_first;
    end
  end

  // Pin flops. Valid, first and the command clear at the first edge that
  // samples the reset pin, so a line is cut after its first beat.
  always_ff @(posedge clk) begin
    if (!rst_n_pin) begin
      push_valid <= 1'b0;
      push_first <= 1'b0;
      push_cmd <= '0;
    end else begin
      push_valid <= send_first | send_second_q;
      push_first <= send_first;
      push_cmd <= send_first ? command : 60'h0;
    end
  end

  always_ff @(posedge clk) begin
    push_data <= send_first ? first_beat_q : second_beat_q;
  end

  // Count fabric credits from the first cycle in which the reset pin is 1.
  // The retimed reset falls at the edge that samples that cycle's credit.
  logic       credit_q;
  logic [3:0] credits_q;

  always_ff @(posedge clk) begin
    credit_q <= push_credit;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      credits_q <= 4'd8;
    end else begin
      credits_q <= credits_q + 4'(credit_q) - 4'(take_credit);
    end
  end

  assign credit_ok = credits_q != 4'd0;

endmodule
