// SEC-DED check and correct

module cps_secded_dec (
  input  logic [63:0] data,
  input  logic [7:0]  check,
  input  logic [7:0]  syndrome,
  output logic [63:0] data_out,
  output logic [7:0]  check_out,
  output logic        corrected,
  output logic        uncorrectable
);

  // Column of each data bit in the parity check matrix
  localparam logic [7:0] COLUMN [64] = '{
    8'h07, 8'h0b, 8'h0d, 8'h0e, 8'h13, 8'h15, 8'h16, 8'h19,
    8'h1a, 8'h1c, 8'h23, 8'h25, 8'h26, 8'h29, 8'h2a, 8'h2c,
    8'h31, 8'h32, 8'h34, 8'h38, 8'h43, 8'h45, 8'h46, 8'h49,
    8'h4a, 8'h4c, 8'h51, 8'h52, 8'h54, 8'h58, 8'h61, 8'h62,
    8'h64, 8'h68, 8'h70, 8'h83, 8'h85, 8'h86, 8'h89, 8'h8a,
    8'h8c, 8'h91, 8'h92, 8'h94, 8'h98, 8'ha1, 8'ha2, 8'ha4,
    8'ha8, 8'hb0, 8'hc1, 8'hc2, 8'hc4, 8'hc8, 8'hd0, 8'he0,
    8'h1f, 8'h2f, 8'h37, 8'h3b, 8'h3d, 8'h3e, 8'h4f, 8'h57
  };

  logic [63:0] flip;
  logic        data_error;
  logic        check_error;
  logic        no_error;

  // Match the syndrome against every data column
  for (genvar i = 0; i < 64; i++) begin : g_flip
    assign flip[i] = syndrome == COLUMN[i];
  end

  // Classify
  assign no_error = syndrome == 8'h00;
  assign data_error = |flip;
  assign check_error = !no_error && ((syndrome & (syndrome - 8'd1)) == 8'h00);
  assign corrected = data_error | check_error;
  assign uncorrectable = !no_error & !data_error & !check_error;

  // Correct the data and give check bits that match it. After a data bit
  // is corrected the received check bits are right; after a check bit error,
  // and for a word that can't be corrected, the ones computed from the data
  // are, which the syndrome gives back.
  assign data_out = data ^ flip;
  assign check_out = (no_error | data_error) ? check : check ^ syndrome;

endmodule
