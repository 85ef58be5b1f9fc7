// Scan shift through every chain of the stitched netlist
`timescale 1ns/1ps

module frn_scan_tb;

  localparam int CHAINS = 8;
  localparam int WORD = 64;
  localparam int GAP = 40;
  localparam int PATTERN = WORD + 4 * GAP + 2;
  localparam int MARGIN = 64;
  localparam int MAX_LENGTH = 4096;

  logic clk = 1'b0;
  logic [CHAINS-1:0] test_si = '0;
  wire  [CHAINS-1:0] test_so;

  // Both clock ports take the 25 MHz shift clock in phase. The reset ports stay high, and
  // test_mode passes them straight to every register.
  frn dut (
    .clk         (clk),
    .apb_pclk    (clk),
    .rst_n       (1'b1),
    .apb_presetn (1'b1),
    .test_mode   (1'b1),
    .test_se     (1'b1),
    .test_si     (test_si),
    .test_so     (test_so)
  );

  always #20 clk = ~clk;

  int length [CHAINS];
  bit pattern [CHAINS][PATTERN];
  bit seen [CHAINS][MAX_LENGTH + PATTERN + MARGIN];

  // shortest delay at which the whole pattern leaves the chain, or -1
  function automatic int arrival(int chain, int cycles);
    for (int delay = 0; delay + PATTERN <= cycles; delay++) begin
      bit same = 1'b1;
      for (int i = 0; i < PATTERN && same; i++)
        same = seen[chain][delay + i] == pattern[chain][i];
      if (same)
        return delay;
    end
    return -1;
  endfunction

  initial begin
    int longest = 0;
    int cycles;
    int delay;
    int failures = 0;

    // expected lengths
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $display("FAIL scan: no length given for chain %0d", chain);
        $fatal(1);
      end
      longest = length[chain] > longest ? length[chain] : longest;
    end
    if (longest > MAX_LENGTH) begin
      $display("FAIL scan: a chain of %0d flip-flops is longer than the bench takes", longest);
      $fatal(1);
    end

    // a random word, then a lone one and a lone zero, each between runs of GAP equal bits
    for (int chain = 0; chain < CHAINS; chain++)
      for (int i = 0; i < PATTERN; i++)
        if (i < WORD)
          pattern[chain][i] = 1'($urandom);
        else if (i < WORD + 2 * GAP + 1)
          pattern[chain][i] = i == WORD + GAP;
        else
          pattern[chain][i] = i != WORD + 3 * GAP + 1;

    // shift, sampling each output before the rising edge
    cycles = longest + PATTERN + MARGIN;
    @(negedge clk);
    for (int t = 0; t < cycles; t++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][t] = test_so[chain];
        test_si[chain] = t < PATTERN ? pattern[chain][t] : 1'b0;
      end
      @(negedge clk);
    end

    // A value shifted in before rising edge t leaves the last flip-flop before edge t + length.
    for (int chain = 0; chain < CHAINS; chain++) begin
      delay = arrival(chain, length[chain] + PATTERN + MARGIN);
      if (delay == length[chain]) begin
        $display("ok   scan: chain %0d, %0d flip-flops, pattern out after %0d cycles", chain, length[chain], delay);
      end else if (delay < 0) begin
        $display("FAIL scan: chain %0d, %0d flip-flops, pattern never out", chain, length[chain]);
        failures++;
      end else begin
        $display("FAIL scan: chain %0d, %0d flip-flops, pattern out after %0d cycles", chain, length[chain], delay);
        failures++;
      end
    end

    $display("scan: %0d chains shifted, %0d failures", CHAINS, failures);
    if (failures > 0)
      $fatal(1);
    $finish;
  end

endmodule
