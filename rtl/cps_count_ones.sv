// Number of set bits, by an adder tree

module cps_count_ones #(
  parameter int LEVELS = 7
) (
  input  logic [(1<<LEVELS)-1:0] bits,
  output logic [LEVELS:0]        count
);

  localparam int WIDTH = 1 << LEVELS;

  // Sum pairs level by level, one bit wider at each level
  for (genvar l = 0; l <= LEVELS; l++) begin : g_level
    logic [l:0] sum [WIDTH >> l];

    for (genvar n = 0; n < (WIDTH >> l); n++) begin : g_node
      if (l == 0) begin : g_leaf
        assign sum[n] = bits[n];
      end else begin : g_add
        assign sum[n] = g_level[l-1].sum[2*n] + g_level[l-1].sum[2*n+1];
      end
    end
  end

  assign count = g_level[LEVELS].sum[0];

endmodule
