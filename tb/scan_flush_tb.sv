// Scan chain flush
`timescale 1ns / 1ps

module scan_flush_tb;

  `include "scan_chains.svh"

  localparam real PERIOD_NS = 10.0;
  localparam real CLOCK_SKEW_NS = 3.0;
  localparam int CYCLES = 2 * LONGEST + 64;

  logic [CLOCKS-1:0] clock = '0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  bit [CHAINS-1:0] done = '0;
  int failed = 0;

  scan_flush_dut dut (
    .clock   (clock),
    .scan_en (scan_en),
    .scan_in (scan_in),
    .scan_out(scan_out)
  );

  // Run every clock at 100 MHz, each a few ns behind the one before, since the domains are asynchronous
  for (genvar index = 0; index < CLOCKS; index++) begin : clocks
    initial begin
      #(CLOCK_SKEW_NS * index);
      forever #(PERIOD_NS / 2) clock[index] = ~clock[index];
    end
  end

  // Shift a pseudo-random pattern through each chain and read it back
  for (genvar chain = 0; chain < CHAINS; chain++) begin : chains
    bit pattern [CYCLES];
    logic observed [CYCLES];

    initial begin : shift
      bit [31:0] lfsr;
      int errors;
      int found;

      lfsr = 32'h1d87_2b41 ^ (32'h9e37_79b9 * (chain + 1));
      foreach (pattern[cycle]) begin
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        pattern[cycle] = lfsr[0];
      end

      // Drive each bit after a falling edge and sample the output there too,
      // so bit t leaves the chain LENGTH rising edges after it entered
      scan_in[chain] = pattern[0];
      for (int cycle = 1; cycle < CYCLES; cycle++) begin
        @(negedge clock[CLOCK[chain]]);
        observed[cycle] = scan_out[chain];
        scan_in[chain] = pattern[cycle];
      end

      // Compare with the netlist's length and inversion
      errors = 0;
      for (int cycle = LENGTH[chain]; cycle < CYCLES; cycle++) begin
        if (observed[cycle] !== (pattern[cycle - LENGTH[chain]] ^ INVERTS[chain])) errors++;
      end

      // Find the length and inversion that a failing chain shows
      found = -1;
      for (int delay = 1; errors != 0 && delay < CYCLES / 2 && found < 0; delay++) begin
        for (int invert = 0; invert < 2 && found < 0; invert++) begin
          bit match;
          match = 1'b1;
          for (int cycle = delay; cycle < CYCLES && match; cycle++) begin
            if (observed[cycle] !== (pattern[cycle - delay] ^ invert[0])) match = 1'b0;
          end
          if (match) found = 2 * delay + invert;
        end
      end

      if (errors == 0) begin
        $display("chain %0d on %s: %0d flops%s, %0d bits returned", chain, CLOCK_NAMES[CLOCK[chain]],
                 LENGTH[chain], INVERTS[chain] ? ", inverting" : "", CYCLES - LENGTH[chain]);
      end else begin
        failed++;
        if (found < 0) begin
          $error("chain %0d: %0d of %0d bits wrong, and no length returns the pattern", chain, errors,
                 CYCLES - LENGTH[chain]);
        end else begin
          $error("chain %0d: %0d of %0d bits wrong, expected %0d flops%s, the chain shows %0d%s", chain,
                 errors, CYCLES - LENGTH[chain], LENGTH[chain], INVERTS[chain] ? " inverting" : "",
                 found / 2, found % 2 ? " inverting" : "");
        end
      end
      done[chain] = 1'b1;
    end
  end

  // Report progress of the shift
  initial begin
    $display("shifting %0d chains, %0d cycles at %0.1f ns, scan_en held high", CHAINS, CYCLES, PERIOD_NS);
    for (int step = 1; step <= 4; step++) begin
      #(PERIOD_NS * CYCLES / 4);
      $display("%0d of %0d cycles shifted", step * CYCLES / 4, CYCLES);
    end
  end

  initial begin
    wait (&done);
    if (failed != 0) begin
      $display("SCAN FLUSH FAIL: %0d of %0d chains", failed, CHAINS);
      $fatal(1, "scan flush failed");
    end
    $display("SCAN FLUSH PASS: %0d chains", CHAINS);
    $finish;
  end

endmodule
