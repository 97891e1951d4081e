`include "tb/unit/cps_sram_gate_check.svh"
`include "tb/unit/cps_free_stack_tb.sv"

// the free stack's own bench, with the stack SRAM's gate checked against an
// ungated copy and its accesses counted by cause
module cps_free_stack_gate_tb;

  cps_free_stack_tb bench ();

  longint unsigned line_reads = 0;
  longint unsigned line_writes = 0;
  longint unsigned last_line_writes = 0;
  longint unsigned spills = 0;
  longint unsigned refills = 0;
  longint unsigned refill_runs = 0;
  longint unsigned after_line = 0;
  longint unsigned after_flush = 0;
  logic line_before = 1'b0;
  logic refill_before = 1'b0;
  logic flush_seen = 1'b0;

  always @(posedge bench.clk) begin
    if (bench.dut.ram_ce) begin
      line_reads += longint'(bench.dut.line_read);
      line_writes += longint'(bench.dut.line_write);
      last_line_writes += longint'(bench.dut.line_write && bench.dut.beat_index == 3'd7);
      spills += longint'(bench.dut.top_spill);
      refills += longint'(bench.dut.top_refill);
      refill_runs += longint'(bench.dut.top_refill && refill_before);
      after_line += longint'(line_before && !bench.dut.line_read && !bench.dut.line_write);
      after_flush += longint'(flush_seen);
    end
    line_before <= bench.dut.line_read || bench.dut.line_write;
    refill_before <= bench.dut.ram_ce && bench.dut.top_refill;
    flush_seen <= bench.dut.flush || (flush_seen && !bench.dut.ram_ce);
  end

  bit failed = 1'b0;

  function automatic void need(string what, longint unsigned count);
    if (count == 0) begin
      $display("FAIL cps_free_stack_gate_tb: no access %s", what);
      failed = 1'b1;
    end
  endfunction

  final begin
    $display("stack sram accesses: line reads %0d, line writes %0d (last beat %0d), spills %0d, refills %0d (in runs %0d), after a line %0d, first after a clear or reset %0d",
             line_reads, line_writes, last_line_writes, spills, refills, refill_runs, after_line, after_flush);
    need("of a line read", line_reads);
    need("in a line write's last beat", last_line_writes);
    need("of a top spill", spills);
    need("in a run of refills", refill_runs);
    need("in the cycle after a line", after_line);
    need("after a clear or reset", after_flush);
    need("as the gate opens", sram_gate_pkg::first_accesses);
    need("as the gate closes", sram_gate_pkg::last_accesses);
    if (sram_gate_pkg::violations != 0 || sram_gate_pkg::mismatches != 0) begin
      $display("FAIL cps_free_stack_gate_tb: %0d accesses with the gate closed, %0d reads unlike the ungated copy",
               sram_gate_pkg::violations, sram_gate_pkg::mismatches);
      failed = 1'b1;
    end
    if (!failed) begin
      $display("PASS cps_free_stack_gate_tb");
    end
  end

endmodule
