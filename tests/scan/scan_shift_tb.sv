// Scan shift testbench
`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam real SHIFT_PERIOD_NS = 10.0;

  logic shift_clk = 1'b0;
  logic scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] stimulus [CYCLES];
  logic [CHAINS-1:0] expected [CYCLES];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  int failed_chains;

  scan_dut dut (
    .shift_clk(shift_clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  always #(SHIFT_PERIOD_NS / 2) shift_clk = !shift_clk;

  initial begin
    $readmemb({PATTERN_DIR, "/stimulus.mem"}, stimulus);
    $readmemb({PATTERN_DIR, "/expected.mem"}, expected);
    for (int chain = 0; chain < CHAINS; chain++) begin
      checked[chain] = 0;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
    end
    $display("scan: %0d chains, longest %0d flops, %0d shift cycles", CHAINS, LONGEST, CYCLES);

    // Shift with scan_en held high from the start
    scan_en = 1'b1;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge shift_clk);

      // Compare what the last edge moved out before driving the next bit
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (expected[cycle][chain] !== 1'bx) begin
          checked[chain]++;
          if (scan_out[chain] !== expected[cycle][chain]) begin
            mismatches[chain]++;
            if (first_mismatch[chain] < 0) begin
              first_mismatch[chain] = cycle;
            end
          end
        end
      end
      scan_in = stimulus[cycle];
      if (cycle % 1000 == 0) begin
        $display("scan: cycle %0d of %0d", cycle, CYCLES);
      end
    end

    // Report each chain
    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      // A chain passes only if it returned more bits than the longest chain holds.
      if (mismatches[chain] == 0 && checked[chain] > LONGEST) begin
        $display("scan: chain %0d length %0d clock %s bits %0d mismatches 0 PASS",
                 chain, LENGTH[chain], CLOCK[chain], checked[chain]);
      end else begin
        failed_chains++;
        $display("scan: chain %0d length %0d clock %s bits %0d mismatches %0d first at cycle %0d FAIL",
                 chain, LENGTH[chain], CLOCK[chain], checked[chain], mismatches[chain],
                 first_mismatch[chain]);
      end
    end
    if (failed_chains > 0) begin
      $error("scan: %0d of %0d chains failed", failed_chains, CHAINS);
    end else begin
      $display("scan: all %0d chains passed", CHAINS);
    end
    $finish;
  end

endmodule
