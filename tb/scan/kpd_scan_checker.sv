// Scan shift checker

`timescale 1ns/1ps

module kpd_scan_checker #(
  parameter int CHAINS = 4,
  parameter int MAX_CYCLES = 65536
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  logic [CHAINS-1:0] pattern [0:MAX_CYCLES-1];
  int length [CHAINS];
  int inversions [CHAINS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int unknowns [CHAINS];
  int traced_length;
  int traced_inversions;
  int cycles;
  int longest;
  int seed;
  int failed;
  logic expected;

  initial begin
    scan_in = '0;
    failed = 0;
    longest = 0;

    // Read the traced chains
    for (int chain = 0; chain < CHAINS; chain++) begin
      compared[chain] = 0;
      mismatches[chain] = 0;
      unknowns[chain] = 0;
      length[chain] = -1;
      inversions[chain] = 0;
      if ($value$plusargs($sformatf("length%0d=%%d", chain), traced_length) &&
          $value$plusargs($sformatf("inversions%0d=%%d", chain), traced_inversions)) begin
        length[chain] = traced_length;
        inversions[chain] = traced_inversions;
      end else begin
        $display("shift: chain %0d has no traced length", chain);
        failed = 1;
      end
      if (length[chain] > longest)
        longest = length[chain];
    end

    // Size the run so that every chain passes a pattern longer than itself
    cycles = 2 * longest + 64;
    if (cycles > MAX_CYCLES) begin
      $display("shift: %0d cycles needed, testbench holds %0d", cycles, MAX_CYCLES);
      $display("SCAN FAIL");
      $finish;
    end
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    $display("shift: %0d chains, longest %0d, %0d cycles, seed %0d", CHAINS, longest, cycles, seed);
    $fflush();
    void'($urandom(seed));
    for (int cycle = 0; cycle < cycles; cycle++)
      pattern[cycle] = CHAINS'($urandom());

    // Sample before the rising edge, then drive the next bit
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (length[chain] < 0 || cycle < length[chain])
          continue;
        expected = pattern[cycle - length[chain]][chain] ^ (inversions[chain] % 2 == 1);
        compared[chain]++;
        if ($isunknown(scan_out[chain])) begin
          unknowns[chain]++;
          if (unknowns[chain] <= 3)
            $display("shift: chain %0d cycle %0d scan_out unknown", chain, cycle);
        end else if (scan_out[chain] !== expected) begin
          mismatches[chain]++;
          if (mismatches[chain] <= 3)
            $display("shift: chain %0d cycle %0d scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
        end
      end
      scan_in = pattern[cycle];
      if (cycle % 1000 == 999) begin
        $display("shift: cycle %0d of %0d", cycle + 1, cycles);
        $fflush();
      end
    end

    // Report each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: length %0d, inversions %0d, compared %0d, mismatches %0d, unknown %0d",
               chain, length[chain], inversions[chain], compared[chain], mismatches[chain], unknowns[chain]);
      if (length[chain] < 1 || compared[chain] <= length[chain] || mismatches[chain] != 0 || unknowns[chain] != 0)
        failed = 1;
    end
    if (failed)
      $display("SCAN FAIL");
    else
      $display("SCAN PASS");
    $finish;
  end

endmodule
