// Chain flush test: shifts three patterns (or the one named by +pattern=N) through every chain and compares
// each scan output after its chain length.
`timescale 1ns / 1ps

module scan_flush_tb;

  // Ports, chain lengths and the design under test
  `include "scan_flush_setup.svh"

  localparam real PERIOD = 40.0;
  localparam integer PATTERNS = 3;
  localparam integer EXTRA_CYCLES = 100;

  integer pattern;
  integer cycle;
  integer chain;
  integer cycles;
  integer longest;
  integer expected;
  integer compared [0:CHAINS-1];
  integer mismatches [0:CHAINS-1];
  integer passed;
  integer failed;
  integer only_pattern;

  // Pattern bits
  // 0: 0011 repeated, 1: alternating, 2: pseudo-random. Each chain starts at
  // its own offset so that a short between two chains shows as a mismatch.
  function integer pattern_bit(input integer kind, input integer lane, input integer position);
    reg [31:0] mixed;
    begin
      case (kind)
        0: pattern_bit = ((position + lane) >> 1) & 1;
        1: pattern_bit = (position + lane) & 1;
        default: begin
          mixed = position * 32'h9E3779B1 + lane * 32'h85EBCA77 + 32'h27D4EB2F;
          mixed = mixed ^ (mixed >> 15);
          mixed = mixed * 32'h2C1B3C6D;
          mixed = mixed ^ (mixed >> 12);
          pattern_bit = mixed[16];
        end
      endcase
    end
  endfunction

  initial begin
    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (chain_length(chain) > longest) begin
        longest = chain_length(chain);
      end
    end
    cycles = longest + EXTRA_CYCLES;
    if (!$value$plusargs("pattern=%d", only_pattern)) begin
      only_pattern = -1;
    end
    passed = 0;
    failed = 0;

    // Shift entry: functional clocks stay low while scan_en rises
    scan_mode = 1'b1;
    scan_en = 1'b0;
    scan_clk = 1'b0;
    scan_in = '0;
    #(PERIOD);
    scan_en = 1'b1;
    #(PERIOD);

    for (pattern = 0; pattern < PATTERNS; pattern = pattern + 1) begin
      if (only_pattern >= 0 && pattern != only_pattern) begin
        continue;
      end
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        compared[chain] = 0;
        mismatches[chain] = 0;
      end
      for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
        #(PERIOD / 4);

        // Compare the output of the last rising edge, then drive the next bit
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
          if (cycle >= chain_length(chain)) begin
            expected = pattern_bit(pattern, chain, cycle - chain_length(chain));
            compared[chain] = compared[chain] + 1;
            if (scan_out[chain] !== expected[0]) begin
              if (mismatches[chain] < 4) begin
                $display("scan flush: chain %0d pattern %0d cycle %0d: scan_out %b, expected %0d",
                         chain, pattern, cycle, scan_out[chain], expected);
              end
              mismatches[chain] = mismatches[chain] + 1;
            end
          end
          scan_in[chain] = pattern_bit(pattern, chain, cycle);
        end

        #(PERIOD / 4);
        scan_clk = 1'b1;
        #(PERIOD / 2);
        scan_clk = 1'b0;
      end
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (compared[chain] > 0 && mismatches[chain] == 0) begin
          passed = passed + 1;
          $display("scan flush: chain %0d length %0d pattern %0d: pass, %0d bits", chain, chain_length(chain),
                   pattern, compared[chain]);
        end else begin
          failed = failed + 1;
          $display("scan flush: chain %0d length %0d pattern %0d: FAIL, %0d of %0d bits wrong", chain,
                   chain_length(chain), pattern, mismatches[chain], compared[chain]);
        end
      end
    end

    // Shift exit with the clocks low
    scan_en = 1'b0;
    #(PERIOD);
    $display("scan flush: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
