`include "tb/unit/cps_sram_gate_check.svh"
`include "tb/unit/cps_link_cache_tb.sv"

// the link cache's own bench, with the link SRAM's gate checked against an
// ungated copy and its accesses counted by port
module cps_link_cache_gate_tb;

  cps_link_cache_tb bench ();

  longint unsigned sweeps = 0;
  longint unsigned last_sweeps = 0;
  longint unsigned writes = 0;
  longint unsigned fills = 0;
  longint unsigned lookups = 0;
  longint unsigned lookup_runs = 0;
  longint unsigned after_sweep = 0;
  logic sweep_before = 1'b0;
  logic lookup_before = 1'b0;

  always @(posedge bench.clk) begin
    if (bench.dut.ram_ce) begin
      sweeps += longint'(bench.sweep_valid);
      last_sweeps += longint'(bench.sweep_valid && bench.sweep_index == 8'd255);
      writes += longint'(bench.dut.write_go);
      fills += longint'(bench.dut.fill_go);
      lookups += longint'(bench.dut.lookup_go);
      lookup_runs += longint'(bench.dut.lookup_go && lookup_before);
      after_sweep += longint'(sweep_before && !bench.sweep_valid);
    end
    sweep_before <= bench.sweep_valid;
    lookup_before <= bench.dut.lookup_go;
  end

  bit failed = 1'b0;

  function automatic void need(string what, longint unsigned count);
    if (count == 0) begin
      $display("FAIL cps_link_cache_gate_tb: no access %s", what);
      failed = 1'b1;
    end
  endfunction

  final begin
    $display("link sram accesses: sweep %0d (last set %0d), writes %0d, fills %0d, lookups %0d (back to back %0d), right after a sweep %0d",
             sweeps, last_sweeps, writes, fills, lookups, lookup_runs, after_sweep);
    need("in a sweep's last set", last_sweeps);
    need("of a write", writes);
    need("of a fill", fills);
    need("of back-to-back lookups", lookup_runs);
    need("right after a sweep", after_sweep);
    need("as the gate opens", sram_gate_pkg::first_accesses);
    need("as the gate closes", sram_gate_pkg::last_accesses);
    if (sram_gate_pkg::violations != 0 || sram_gate_pkg::mismatches != 0) begin
      $display("FAIL cps_link_cache_gate_tb: %0d accesses with the gate closed, %0d reads unlike the ungated copy",
               sram_gate_pkg::violations, sram_gate_pkg::mismatches);
      failed = 1'b1;
    end
    if (!failed) begin
      $display("PASS cps_link_cache_gate_tb");
    end
  end

endmodule
