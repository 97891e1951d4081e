`include "tb/unit/cps_sram_gate_check.svh"
`include "tb/unit/cps_tec_tb.sv"

// the translation cache's own bench, with the gates of the tag and data
// SRAMs checked against ungated copies and their accesses counted by cause
module cps_tec_gate_tb;

  cps_tec_tb bench ();

  longint unsigned sweeps = 0;
  longint unsigned last_sweeps = 0;
  longint unsigned lookups = 0;
  longint unsigned store_fills = 0;
  longint unsigned drops = 0;
  longint unsigned load_fills = 0;
  longint unsigned tag_writes = 0;
  longint unsigned data_writes = 0;
  longint unsigned start_after_write = 0;
  longint unsigned after_sweep = 0;
  logic sweep_before = 1'b0;
  logic write_before = 1'b0;

  always @(posedge bench.clk) begin
    if (bench.dut.start_read) begin
      lookups += longint'(bench.dut.start_lookup);
      store_fills += longint'(bench.dut.start_store_fill && !bench.store_fill_drop);
      drops += longint'(bench.dut.start_store_fill && bench.store_fill_drop);
      load_fills += longint'(bench.dut.start_load_fill);
      start_after_write += longint'(write_before);
    end
    if (bench.sweep_valid) begin
      sweeps++;
      last_sweeps += longint'(bench.sweep_index == 8'd255);
    end else begin
      tag_writes += longint'(bench.dut.write_pending);
      data_writes += longint'(bench.dut.write_data_pending);
    end
    after_sweep += longint'(sweep_before && !bench.sweep_valid && (bench.dut.tag_ce || bench.dut.data_ce));
    sweep_before <= bench.sweep_valid;
    write_before <= bench.dut.write_pending;
  end

  bit failed = 1'b0;

  function automatic void need(string what, longint unsigned count);
    if (count == 0) begin
      $display("FAIL cps_tec_gate_tb: no access %s", what);
      failed = 1'b1;
    end
  endfunction

  final begin
    $display("cache sram accesses: sweep %0d (last set %0d), lookups %0d, store fills %0d, drops %0d, load fills %0d, tag writes %0d, data writes %0d, start after a write %0d, right after a sweep %0d",
             sweeps, last_sweeps, lookups, store_fills, drops, load_fills, tag_writes, data_writes, start_after_write, after_sweep);
    need("in a sweep's last set", last_sweeps);
    need("of a lookup", lookups);
    need("of a store fill", store_fills);
    need("of a drop", drops);
    need("of a load fill", load_fills);
    need("of a tag write", tag_writes);
    need("of a data write", data_writes);
    need("starting right after a write", start_after_write);
    need("as the gate opens", sram_gate_pkg::first_accesses);
    need("as the gate closes", sram_gate_pkg::last_accesses);
    if (sram_gate_pkg::violations != 0 || sram_gate_pkg::mismatches != 0) begin
      $display("FAIL cps_tec_gate_tb: %0d accesses with the gate closed, %0d reads unlike the ungated copy",
               sram_gate_pkg::violations, sram_gate_pkg::mismatches);
      failed = 1'b1;
    end
    if (!failed) begin
      $display("PASS cps_tec_gate_tb");
    end
  end

endmodule
