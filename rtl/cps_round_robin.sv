// First set bit at or after a pointer

module cps_round_robin (
  input  logic [127:0] bits,
  input  logic [6:0]   pointer,
  output logic         found,
  output logic [6:0]   index
);

  logic [127:0] upper;
  logic         upper_found;
  logic [6:0]   upper_index;
  logic         any_found;
  logic [6:0]   any_index;

  for (genvar i = 0; i < 128; i++) begin : g_upper
    if (i == 127) begin : g_last
      assign upper[i] = 1'b1;
    end else begin : g_compare
      assign upper[i] = pointer <= 7'(i);
    end
  end

  cps_first_one #(.WIDTH(128), .INDEX_BITS(7)) u_upper (
    .bits  (bits & upper),
    .found (upper_found),
    .index (upper_index)
  );

  cps_first_one #(.WIDTH(128), .INDEX_BITS(7)) u_any (
    .bits  (bits),
    .found (any_found),
    .index (any_index)
  );

  assign found = any_found;
  assign index = upper_found ? upper_index : any_index;

endmodule
