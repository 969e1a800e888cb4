`timescale 1ns / 1ps

// Shifts a flush pattern through scan chains and compares every bit that leaves them.
module scan_flush #(
  parameter int CHAINS = 4,
  parameter int CHECKED_BITS = 72,
  parameter real PERIOD_NS = 10.0
) (
  output logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  int unsigned length [CHAINS];
  bit          inverts [CHAINS];
  int unsigned errors [CHAINS];
  int unsigned checked [CHAINS];
  int unsigned longest;
  int unsigned cycles;
  int unsigned total_errors;

  // Each chain gets a marker (1, its number in six bits, 0), then 0011 repeated from a phase of its own. A wrong length
  // moves the marker, and two swapped chains of one length differ in it.
  function automatic bit pattern(int unsigned chain, int unsigned t);
    if (t == 0) begin
      return 1'b1;
    end
    if (t <= 6) begin
      return chain[6 - t];
    end
    if (t == 7) begin
      return 1'b0;
    end
    return ((t - 8 + chain) % 4) >= 2;
  endfunction

  // EXPECTED CHAINS
  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("scan_length%0d=%%d", chain), value) || value <= 0) begin
        $fatal(1, "SCAN FAIL: no length given for chain %0d", chain);
      end
      length[chain] = value;
      if (!$value$plusargs($sformatf("scan_inverts%0d=%%d", chain), value) || value < 0 || value > 1) begin
        $fatal(1, "SCAN FAIL: no inversion given for chain %0d", chain);
      end
      inverts[chain] = value[0];
      errors[chain] = 0;
      checked[chain] = 0;
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    cycles = longest + CHECKED_BITS;
  end

  // SHIFT CLOCK
  initial begin
    clk = 1'b0;
    forever begin
      #(PERIOD_NS / 2.0) clk = ~clk;
    end
  end

  // SHIFT AND COMPARE
  // Outputs are compared and inputs changed shortly after the falling edge, away from the shifting edge. After t rising
  // edges a chain of length L shows the bit that entered it at edge t - L.
  initial begin
    scan_in = '0;
    wait (cycles != 0);
    #(PERIOD_NS / 5.0);
    for (int unsigned t = 0; t <= cycles; t++) begin
      if (t != 0) begin
        #(PERIOD_NS);
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (t >= length[chain]) begin
          logic expected;
          expected = pattern(chain, t - length[chain]) ^ inverts[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < 5) begin
              $display("chain %0d: bit %0d out of the chain is %b, expected %b", chain, t - length[chain],
                       scan_out[chain], expected);
            end
            errors[chain]++;
          end
        end
        scan_in[chain] = pattern(chain, t);
      end
    end

    // REPORT
    total_errors = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: length %0d, inverting %0d, %0d bits checked, %0d wrong", chain, length[chain],
               inverts[chain], checked[chain], errors[chain]);
      total_errors += errors[chain];
    end
    if (total_errors != 0) begin
      $fatal(1, "SCAN FAIL: %0d wrong bits", total_errors);
    end
    $display("SCAN PASS: %0d chains, %0d shift cycles", CHAINS, cycles);
    $finish;
  end

endmodule
