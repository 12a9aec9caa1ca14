`timescale 1ns / 1ps

module scan_shift_tb;

  `include "chains.svh"

  // bits shifted beyond the longest chain, each compared at every chain's end
  localparam int EXTRA = 256;
  localparam int CYCLES = LONGEST + EXTRA;

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  bit history [CHAINS][CYCLES];
  int mismatches [CHAINS];
  int compared = 0;
  int failed = 0;

  `include "dut.svh"

  // shift clock, 100 MHz
  always #5 clock = ~clock;

  initial begin
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        history[chain][cycle] = 1'($urandom);
        scan_in[chain] = history[chain][cycle];
      end
      @(posedge clock);
      #1;

      // after edge c the last flip-flop holds the bit driven before edge c - length + 1
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle + 1 >= LENGTH[chain]) begin
          compared++;
          if (scan_out[chain] !== (history[chain][cycle + 1 - LENGTH[chain]] ^ INVERT[chain])) begin
            if (mismatches[chain] == 0)
              $display("chain %0d: first mismatch at shift cycle %0d", chain, cycle);
            mismatches[chain]++;
          end
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flip-flops, %0d bits compared, %0d wrong", chain, LENGTH[chain],
               CYCLES - LENGTH[chain] + 1, mismatches[chain]);
      if (mismatches[chain] != 0 || LENGTH[chain] == 0)
        failed++;
    end
    $display("FIGURE scan_shift_cycles %0d", CYCLES);
    $display("FIGURE scan_bits_compared %0d", compared);
    $display("FIGURE scan_failing_chains %0d", failed);
    if (failed != 0 || compared == 0)
      $fatal(1, "FAIL scan shift: %0d of %0d chains shift wrongly", failed, CHAINS);
    $display("PASS scan shift");
    $finish;
  end

endmodule
