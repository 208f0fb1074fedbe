// Scan shift testbench of the netlist

`timescale 1ns/1ps

module scan_tb;

  `include "chains.svh"

  localparam int WINDOW = 16;

  reg         clk;
  reg         scan_en;
  reg  [15:0] scan_in;
  wire [15:0] scan_out;

  // Hold the functional inputs idle
  cps_top dut (
    .clk          (clk),
    .rst_n        (1'b0),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .ing0_valid   (1'b0),
    .ing0_first   (1'b0),
    .ing0_ready   (),
    .ing0_hdr     (48'd0),
    .ing0_data    (288'd0),
    .ing1_valid   (1'b0),
    .ing1_first   (1'b0),
    .ing1_ready   (),
    .ing1_hdr     (48'd0),
    .ing1_data    (288'd0),
    .push0_valid  (),
    .push0_first  (),
    .push0_cmd    (),
    .push0_data   (),
    .push0_credit (1'b0),
    .push1_valid  (),
    .push1_first  (),
    .push1_cmd    (),
    .push1_data   (),
    .push1_credit (1'b0),
    .rsp0_valid   (),
    .rsp0_accept  (),
    .rsp0_tag     (),
    .rsp1_valid   (),
    .rsp1_accept  (),
    .rsp1_tag     (),
    .crd0_valid   (1'b0),
    .crd0_window  (8'd0),
    .crd0_count   (17'd0),
    .crd1_valid   (1'b0),
    .crd1_window  (8'd0),
    .crd1_count   (17'd0)
  );

  reg [CYCLES-1:0] sent [0:CHAINS-1];
  reg [CYCLES-1:0] seen [0:CHAINS-1];

  // Build each chain's stream: alternating bits, a walking one, a walking
  // zero, then a pseudo-random tail. The walks and the tail differ from chain
  // to chain, so that a chain fed from another chain's input shows.
  task automatic build_streams;
    reg [31:0] lfsr;
    integer chain, bit_index;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      lfsr = 32'hace1_0001 ^ (chain * 32'h9e37_79b9);
      for (bit_index = 0; bit_index < CYCLES; bit_index = bit_index + 1) begin
        if (bit_index < 32)
          sent[chain][bit_index] = (bit_index + chain) % 2;
        else if (bit_index < 96)
          sent[chain][bit_index] = ((bit_index - 32) % 16) == chain;
        else if (bit_index < 160)
          sent[chain][bit_index] = ((bit_index - 96) % 16) != chain;
        else begin
          lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
          sent[chain][bit_index] = lfsr[0];
        end
      end
    end
  endtask

  // Bits of a chain's output that differ from a source stream seen after a delay
  function automatic integer misses(input integer chain, input integer source,
                                    input integer delay, input reg invert);
    integer count, cycle;
    count = 0;
    for (cycle = delay; cycle < CYCLES; cycle = cycle + 1)
      if (seen[chain][cycle] !== (sent[source][cycle - delay] ^ invert))
        count = count + 1;
    return count;
  endfunction

  integer chain, cycle, source, delay, polarity, failures, compared, wrong, best, best_source, best_delay;
  reg best_invert;

  initial begin
    clk = 1'b0;
    scan_en = 1'b1;
    scan_in = 16'd0;
    failures = 0;
    compared = 0;
    build_streams();
    $display("scan: %0d chains, %0d shift cycles", CHAINS, CYCLES);
    for (chain = 0; chain < CHAINS; chain = chain + 1)
      if (chain_length(chain) < 1 || chain_length(chain) + WINDOW > CYCLES) begin
        $display("scan: FAIL chain %0d has %0d flops, which cannot be checked", chain, chain_length(chain));
        failures = failures + 1;
      end

    // Shift every stream in, sampling the outputs before each rising edge
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      #1;
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        seen[chain][cycle] = scan_out[chain];
        scan_in[chain] = sent[chain][cycle];
      end
      #4 clk = 1'b1;
      #5 clk = 1'b0;
      if (cycle % 500 == 0)
        $display("scan: cycle %0d of %0d", cycle, CYCLES);
    end

    // Compare each output with its own input, one chain length later
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      wrong = misses(chain, chain, chain_length(chain), chain_inverts(chain));
      compared = compared + CYCLES - chain_length(chain);
      if (wrong == 0) begin
        $display("scan: chain %0d ok, %0d bits after %0d cycles, %0s", chain, CYCLES - chain_length(chain),
                 chain_length(chain), chain_inverts(chain) ? "inverted" : "true");
      end else begin
        failures = failures + 1;
        $display("scan: FAIL chain %0d: %0d of %0d bits differ after %0d cycles", chain, wrong,
                 CYCLES - chain_length(chain), chain_length(chain));

        // Name the input, delay and polarity that fit the output best
        best = CYCLES;
        best_source = -1;
        best_delay = 0;
        best_invert = 1'b0;
        for (source = 0; source < CHAINS; source = source + 1)
          for (delay = chain_length(chain) - WINDOW; delay <= chain_length(chain) + WINDOW; delay = delay + 1)
            if (delay > 0 && delay < CYCLES - WINDOW)
              for (polarity = 0; polarity < 2; polarity = polarity + 1) begin
                wrong = misses(chain, source, delay, polarity[0]);
                if (wrong < best) begin
                  best = wrong;
                  best_source = source;
                  best_delay = delay;
                  best_invert = polarity[0];
                end
              end
        $display("scan:      closest fit is scan_in[%0d] after %0d cycles, %0s, with %0d bits off",
                 best_source, best_delay, best_invert ? "inverted" : "true", best);
      end
    end

    if (FAULTS != 0) begin
      $display("scan: FAIL the chains' structure has %0d faults", FAULTS);
      failures = failures + 1;
    end
    if (failures == 0)
      $display("scan: PASS %0d chains, %0d bits compared", CHAINS, compared);
    else
      $display("scan: FAIL %0d chains or checks failed", failures);
    $finish;
  end

endmodule
