// SEC-DED unit bench

module tb_secded;

  logic [63:0] data;
  logic [7:0]  check;
  logic [63:0] data_out;
  logic [7:0]  check_out;
  logic        corrected;
  logic        uncorrectable;
  logic [7:0]  encoded;
  logic [7:0]  computed;
  int          errors = 0;

  cps_secded_enc u_enc (
    .data  (data),
    .check (encoded)
  );

  cps_secded_enc u_syndrome (
    .data  (data),
    .check (computed)
  );

  cps_secded_dec u_dec (
    .data          (data),
    .check         (check),
    .syndrome      (check ^ computed),
    .data_out      (data_out),
    .check_out     (check_out),
    .corrected     (corrected),
    .uncorrectable (uncorrectable)
  );

  // Reference code from the definition of the columns
  logic [7:0] columns [64];

  function automatic logic [7:0] encode(input logic [63:0] d);
    logic [7:0] c = 8'h00;
    for (int i = 0; i < 64; i++) if (d[i]) c ^= columns[i];
    return c;
  endfunction

  task automatic apply(input logic [71:0] word);
    data = word[63:0];
    check = word[71:64];
    #1;
  endtask

  initial begin
    int seen3 = 0;
    int seen5 = 0;
    for (int v = 0; v < 256; v++) begin
      if ($countones(v) == 3) columns[seen3++] = 8'(v);
    end
    for (int v = 0; v < 256 && seen5 < 8; v++) begin
      if ($countones(v) == 5) columns[56 + seen5++] = 8'(v);
    end
    for (int n = 0; n < 200; n++) begin
      logic [63:0] d;
      logic [71:0] word;
      d = n == 0 ? 64'h0 : (n == 1 ? '1 : {$urandom, $urandom});
      word = {encode(d), d};
      apply(word);
      if (encoded !== encode(d)) begin errors++; $display("ERROR encoder %h", d); end
      if (corrected || uncorrectable || data_out !== d || check_out !== word[71:64]) begin
        errors++;
        $display("ERROR clean word %h flagged", d);
      end
      // every single flip is corrected
      for (int i = 0; i < 72; i++) begin
        logic [71:0] bad;
        bad = word;
        bad[i] ^= 1'b1;
        apply(bad);
        if (!corrected || uncorrectable || data_out !== d || check_out !== word[71:64]) begin
          errors++;
          $display("ERROR single flip %0d of %h: corrected %b out %h", i, d, corrected, data_out);
        end
      end
      // every double flip is detected, and the check bits match the data out
      if (n < 20) begin
        for (int i = 0; i < 72; i++) begin
          for (int j = i + 1; j < 72; j++) begin
            logic [71:0] bad;
            bad = word;
            bad[i] ^= 1'b1;
            bad[j] ^= 1'b1;
            apply(bad);
            if (corrected || !uncorrectable || check_out !== encode(data_out)) begin
              errors++;
              $display("ERROR double flip %0d %0d of %h", i, j, d);
            end
          end
        end
      end
    end
    if (errors == 0) $display("TEST PASS");
    else $display("TEST FAIL with %0d errors", errors);
    $finish;
  end

endmodule
