`timescale 1ns/1ps

module scan_shift_tb;

  `include "cps_ports.svh"

  localparam int CHAINS = 8;
  localparam int TAIL = 256;

  cps u_cps (.*);

  // shift clock, 100 MHz
  initial clk = 1'b0;
  always #5 clk = ~clk;

  int length [CHAINS];
  int longest;
  int mismatches [CHAINS];
  int unknowns [CHAINS];
  int checked [CHAINS];
  bit pattern [CHAINS][$];

  initial begin
    string name;
    bit expected;
    int failures;

    // chain lengths
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      name = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(name, length[chain]) || length[chain] < 1) begin
        $fatal(1, "scan_shift: no length for chain %0d", chain);
      end
      if (length[chain] > longest) longest = length[chain];
    end

    inputs_idle();
    scan_en = 1'b1;
    scan_mode = 1'b1;

    // A bit driven before shift edge k leaves the chain after edge
    // k + length - 1, inverted once per flop, since each SI takes the QN of
    // the flop before it.
    for (int edges = 0; edges <= longest + TAIL; edges++) begin
      if (edges > 0) @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edges >= length[chain]) begin
          expected = pattern[chain][edges - length[chain]] ^ length[chain][0];
          checked[chain]++;
          if ($isunknown(scan_out[chain])) begin
            unknowns[chain]++;
          end else if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
          end
        end
        pattern[chain].push_back($urandom_range(1));
        scan_in[chain] = pattern[chain][edges];
      end
    end

    // verdict
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift: chain %0d length %0d %s, %0d bits checked, %0d wrong, %0d unknown",
        chain, length[chain], length[chain][0] ? "inverting" : "non-inverting", checked[chain],
        mismatches[chain], unknowns[chain]);
      if (mismatches[chain] || unknowns[chain] || checked[chain] < TAIL) failures++;
    end
    if (failures) begin
      $error("scan_shift: %0d of %0d chains do not shift", failures, CHAINS);
      $display("SCAN SHIFT FAIL");
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule
