`include "tb/unit/cps_sram_gate_check.svh"
`include "tb/unit/cps_stage_fifo_tb.sv"

// the staging buffer's own bench, with both banks' gates checked against
// ungated copies and their accesses counted by kind
module cps_stage_fifo_gate_tb;

  cps_stage_fifo_tb bench ();

  longint unsigned single_writes = 0;
  longint unsigned double_writes = 0;
  longint unsigned reads = 0;
  longint unsigned read_with_write = 0;
  longint unsigned last_reads = 0;
  longint unsigned after_reset = 0;
  logic reset_seen = 1'b0;

  always @(posedge bench.clk) begin
    if (!bench.core_reset && bench.dut.bank_ce != 2'b00) begin
      single_writes += longint'(bench.dut.write_one && !bench.dut.write_two);
      double_writes += longint'(bench.dut.write_two);
      reads += longint'(bench.dut.read_go);
      read_with_write += longint'(bench.dut.read_go && bench.dut.written != 2'd0);
      last_reads += longint'(bench.dut.read_go && bench.dut.stored == 8'd1);
      after_reset += longint'(reset_seen);
    end
    reset_seen <= bench.core_reset || (reset_seen && bench.dut.bank_ce == 2'b00);
  end

  bit failed = 1'b0;

  function automatic void need(string what, longint unsigned count);
    if (count == 0) begin
      $display("FAIL cps_stage_fifo_gate_tb: no access %s", what);
      failed = 1'b1;
    end
  endfunction

  final begin
    $display("staging sram accesses: single writes %0d, double writes %0d, reads %0d (with a write %0d, of the last word %0d), first after a reset %0d",
             single_writes, double_writes, reads, read_with_write, last_reads, after_reset);
    need("of one word written", single_writes);
    need("of two words written", double_writes);
    need("of a read beside a write", read_with_write);
    need("of a read of the last word held", last_reads);
    need("after a reset", after_reset);
    need("as the gate opens", sram_gate_pkg::first_accesses);
    need("as the gate closes", sram_gate_pkg::last_accesses);
    if (sram_gate_pkg::violations != 0 || sram_gate_pkg::mismatches != 0) begin
      $display("FAIL cps_stage_fifo_gate_tb: %0d accesses with the gate closed, %0d reads unlike the ungated copy",
               sram_gate_pkg::violations, sram_gate_pkg::mismatches);
      failed = 1'b1;
    end
    if (!failed) begin
      $display("PASS cps_stage_fifo_gate_tb");
    end
  end

endmodule
