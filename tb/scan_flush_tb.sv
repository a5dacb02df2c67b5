// Scan shift (flush) testbench for the gate-level netlists
`timescale 1ns / 1ps

module scan_flush_tb;

  // Chain table and DUT hookup, written by scripts/scan_trace.py
  `include "scan_flush_chains.svh"

  logic              clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  `include "scan_flush_dut.svh"

  // 100 MHz test clock
  always #5 clock = ~clock;

  logic [14:0] prbs [CHAINS];
  bit          sent [CHAINS][CYCLES];
  int          mismatches [CHAINS];
  int          first_cycle [CHAINS];
  bit          first_expected [CHAINS];
  logic        first_seen [CHAINS];

  initial begin
    int failed;

    for (int chain = 0; chain < CHAINS; chain++) begin
      prbs[chain] = 15'(chain * 2731 + 1);
      mismatches[chain] = 0;
      first_cycle[chain] = -1;
    end

    // Shift in a PRBS-15 stream, its own seed on every chain. Each bit is
    // driven just after a rising edge and scan_out is sampled just before the
    // next one, so a falling-edge flop at either end sees a settled value.
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(posedge clock);
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        bit next;
        next = prbs[chain][14] ^ prbs[chain][13];
        prbs[chain] = {prbs[chain][13:0], next};
        sent[chain][cycle] = next;
        scan_in[chain] = next;
      end

      #7;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LATENCY[chain]) begin
          bit expected;
          expected = sent[chain][cycle - LATENCY[chain]] ^ INVERTED[chain];
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] == 0) begin
              first_cycle[chain] = cycle;
              first_expected[chain] = expected;
              first_seen[chain] = scan_out[chain];
            end
            mismatches[chain]++;
          end
        end
      end
    end

    // Report
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string latches;
      string layout;
      latches = LATCHES[chain] == 1 ? "latch" : "latches";
      layout = $sformatf("chain %0d, %0d flops, %0d lockup %s, %0d cycles", chain, FLOPS[chain],
                         LATCHES[chain], latches, LATENCY[chain]);
      if (mismatches[chain] == 0)
        $display("scan flush: %s, %0d bits compared, PASS", layout, CYCLES - LATENCY[chain]);
      else begin
        $display("scan flush: %s, FAIL, first mismatch at bit %0d (cycle %0d, expected %0d, got %0d), %0d of %0d bits wrong",
                 layout, first_cycle[chain] - LATENCY[chain], first_cycle[chain], first_expected[chain],
                 first_seen[chain], mismatches[chain], CYCLES - LATENCY[chain]);
        failed++;
      end
    end
    if (failed == 0)
      $display("scan flush: PASS (%0d chains)", CHAINS);
    else
      $display("scan flush: FAIL (%0d of %0d chains)", failed, CHAINS);
    $finish;
  end

endmodule
