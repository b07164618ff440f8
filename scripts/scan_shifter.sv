// ============================================================================
// scan_shifter.sv  Scan clock, pattern and check for the shift benches
// ============================================================================

`timescale 1ns / 1ps

module scan_shifter #(
  parameter int Chains    = 8,
  parameter int MaxCycles = 4096
) (
  output logic              clk,
  output logic              scan_en,
  output logic              scan_mode,
  output logic [Chains-1:0] scan_in,
  input  logic [Chains-1:0] scan_out
);

  localparam int Period = 10;

  int length [Chains];
  int mismatches [Chains];
  int cycles;
  int errors;
  bit pattern [Chains][MaxCycles];

  // --------------------------------------------------------------------------
  // Clock and chain lengths
  // --------------------------------------------------------------------------

  initial begin
    clk = 1'b0;
    forever #(Period / 2) clk = ~clk;
  end

  initial begin
    cycles = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        $fatal(1, "no length for chain %0d", chain);
      end
      if (value < 1) begin
        $fatal(1, "chain %0d has no flops", chain);
      end
      length[chain] = value;
      cycles = (length[chain] > cycles) ? length[chain] : cycles;
    end
    cycles = cycles + 64;
    if (cycles > MaxCycles) begin
      $fatal(1, "chains longer than %0d cycles", MaxCycles);
    end
  end

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------

  // Every flop inverts (SI to QN), so a chain of odd length returns the
  // pattern inverted. A bit driven at a falling edge reaches scan_out as many
  // rising edges later as the chain has flops.
  initial begin
    errors = 0;
    scan_en = 1'b1;
    scan_mode = 1'b1;
    scan_in = '0;
    for (int chain = 0; chain < Chains; chain++) begin
      mismatches[chain] = 0;
    end
    #1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < Chains; chain++) begin
        if (cycle >= length[chain]) begin
          bit expected;
          expected = pattern[chain][cycle - length[chain]] ^ (length[chain] % 2);
          if (scan_out[chain] !== expected) begin
            if (errors < 10) begin
              $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
            end
            mismatches[chain]++;
            errors++;
          end
        end
        pattern[chain][cycle] = $urandom_range(1);
        scan_in[chain] = pattern[chain][cycle];
      end
    end

    // Results by chain
    for (int chain = 0; chain < Chains; chain++) begin
      $display("chain %0d: %0d flops, %0d bits compared, %0d mismatches",
               chain, length[chain], cycles - length[chain], mismatches[chain]);
    end
    if (errors == 0) begin
      $display("PASS scan shift");
    end else begin
      $display("FAIL scan shift: %0d mismatches", errors);
    end
    $finish;
  end

endmodule
