// SEC-DED check bits

module cps_secded_enc (
  input  logic [63:0] data,
  output logic [7:0]  check
);

  // Data bits covered by each check bit. Bits 0 to 55 use the 56 columns
  // of weight three in ascending order, bits 56 to 63 the first eight
  // columns of weight five.
  localparam logic [63:0] COVER [8] = '{
    64'hdf04225844b12cb7,
    64'hef0844a88952555b,
    64'hf710893112649a6d,
    64'h7b2111c22388e38e,
    64'hbd421e043c0f03f0,
    64'h3e83e007c00ffc00,
    64'hc0fc0007fff00000,
    64'h00fffff800000000
  };

  for (genvar j = 0; j < 8; j++) begin : g_check
    assign check[j] = ^(data & COVER[j]);
  end

endmodule
