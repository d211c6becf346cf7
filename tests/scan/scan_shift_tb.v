// Scan shift bench of a gate netlist
`timescale 1ns/10ps

module scan_shift_tb;

  reg clock = 1'b0;

  `include "scan_design.vh"

  localparam integer CYCLES = 2 * LONGEST + MARGIN;
  localparam integer REPORTED = 8;

  reg [30:0] lfsr [0:CHAINS-1];
  reg [CYCLES-1:0] sent [0:CHAINS-1];
  integer checked [0:CHAINS-1];
  integer mismatches [0:CHAINS-1];
  integer unknown [0:CHAINS-1];
  integer cycle;
  integer chain;
  integer failed;
  integer bit_position;
  reg expected;
  reg actual;

  always #5 clock = ~clock;

  initial begin
    scan_in = {$bits(scan_in){1'b0}};
    failed = 0;
    #1;

    // Seed one sequence a chain
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      lfsr[chain] = 31'h2545f491 ^ (31'h1d872b41 * (chain + 1));
      checked[chain] = 0;
      mismatches[chain] = 0;
      unknown[chain] = 0;
      if (chain_inverted[chain])
        $display("scan_shift: chain %0d, scan_in[%0d] to scan_out[%0d], %0d flops, inverted", chain, chain_in[chain],
                 chain_out[chain], chain_length[chain]);
      else
        $display("scan_shift: chain %0d, scan_in[%0d] to scan_out[%0d], %0d flops, true", chain, chain_in[chain],
                 chain_out[chain], chain_length[chain]);
    end
    $display("scan_shift: %0d cycles of 10 ns, each chain checked from its own length on", CYCLES);

    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin

      // Drive the next bit of each sequence while the clock is low
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        sent[chain][cycle] = lfsr[chain][0];
        scan_in[chain_in[chain]] = lfsr[chain][0];
        lfsr[chain] = {lfsr[chain][29:0], lfsr[chain][30] ^ lfsr[chain][27]};
      end

      // Compare at the falling edge, after cycle + 1 rising edges
      @(posedge clock);
      @(negedge clock);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        bit_position = cycle + 1 - chain_length[chain];
        if (bit_position >= 0) begin
          expected = sent[chain][bit_position] ^ chain_inverted[chain];
          actual = scan_out[chain_out[chain]];
          checked[chain] = checked[chain] + 1;
          if (actual !== expected) begin
            if (actual !== 1'b0 && actual !== 1'b1)
              unknown[chain] = unknown[chain] + 1;
            if (mismatches[chain] < REPORTED)
              $display("scan_shift: chain %0d, cycle %0d: scan_out[%0d] is %b, expected %b (bit %0d)", chain,
                       cycle + 1, chain_out[chain], actual, expected, bit_position);
            mismatches[chain] = mismatches[chain] + 1;
          end
        end
      end

      if ((cycle + 1) % 1000 == 0)
        $display("scan_shift: %0d of %0d cycles", cycle + 1, CYCLES);
    end

    // Report each chain
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $display("scan_shift: chain %0d: %0d bits checked, %0d wrong, %0d of them unknown", chain, checked[chain],
               mismatches[chain], unknown[chain]);
      if (mismatches[chain] != 0 || checked[chain] < chain_length[chain] + MARGIN)
        failed = failed + 1;
    end
    if (failed == 0)
      $display("SCAN SHIFT PASS");
    else
      $display("SCAN SHIFT FAIL: %0d of %0d chains give back a wrong pattern", failed, CHAINS);
    $finish;
  end

endmodule
