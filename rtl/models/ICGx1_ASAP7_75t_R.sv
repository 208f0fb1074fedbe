// Simulation model of ICGx1_ASAP7_75t_R

// The enable latch is open while the clock is low, so the gated clock
// follows the clock in every cycle whose enable was 1 before the rising edge.
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic open_q;

  always_latch begin
    if (!CLK) begin
      open_q = ENA | SE;
    end
  end

  assign GCLK = CLK & open_q;

endmodule
