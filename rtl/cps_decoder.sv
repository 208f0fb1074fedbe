// Index to one-hot

module cps_decoder #(
  parameter int INDEX_BITS = 7
) (
  input  logic                       enable,
  input  logic [INDEX_BITS-1:0]      index,
  output logic [(1<<INDEX_BITS)-1:0] hits
);

  // Decode the low and high halves of the index apart, then combine them
  localparam int LOW_BITS = INDEX_BITS / 2;
  localparam int HIGH_BITS = INDEX_BITS - LOW_BITS;

  logic [(1<<LOW_BITS)-1:0]  low;
  logic [(1<<HIGH_BITS)-1:0] high;

  for (genvar n = 0; n < (1 << LOW_BITS); n++) begin : g_low
    assign low[n] = index[LOW_BITS-1:0] == LOW_BITS'(n);
  end

  for (genvar n = 0; n < (1 << HIGH_BITS); n++) begin : g_high
    assign high[n] = enable & (index[INDEX_BITS-1:LOW_BITS] == HIGH_BITS'(n));
  end

  for (genvar n = 0; n < (1 << INDEX_BITS); n++) begin : g_hit
    assign hits[n] = high[n >> LOW_BITS] & low[n % (1 << LOW_BITS)];
  end

endmodule
