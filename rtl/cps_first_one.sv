// Lowest set bit of a vector

module cps_first_one #(
  parameter int WIDTH = 128,
  parameter int INDEX_BITS = 7
) (
  input  logic [WIDTH-1:0]      bits,
  output logic                  found,
  output logic [INDEX_BITS-1:0] index
);

  // Merge pairs of nodes level by level. Node n of level l covers bits
  // n * 2^l to (n + 1) * 2^l - 1 and keeps the lowest set bit among them.
  localparam int NODES = 1 << INDEX_BITS;

  for (genvar l = 0; l <= INDEX_BITS; l++) begin : g_level
    logic [(NODES >> l)-1:0] any;
    logic [INDEX_BITS-1:0]   low [NODES >> l];

    for (genvar n = 0; n < (NODES >> l); n++) begin : g_node
      if (l == 0) begin : g_leaf
        assign any[n] = n < WIDTH ? bits[n] : 1'b0;
        assign low[n] = '0;
      end else begin : g_merge
        assign any[n] = g_level[l-1].any[2*n] | g_level[l-1].any[2*n+1];
        assign low[n] = g_level[l-1].any[2*n] ? g_level[l-1].low[2*n]
                                              : (g_level[l-1].low[2*n+1] | INDEX_BITS'(1 << (l - 1)));
      end
    end
  end

  assign found = g_level[INDEX_BITS].any[0];
  assign index = g_level[INDEX_BITS].low[0];

endmodule
