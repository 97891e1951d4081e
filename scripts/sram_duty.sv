// the locked bench under a top of its own, with a chip-enable counter on
// every SRAM; each counter samples ce_in on its macro's clock edge, as the
// macro model does
module cps_sram_duty;

  cps_tb u_bench ();

  int unsigned cycles;

  always @(posedge u_bench.dut.clk) cycles <= cycles + 1;

  final $display("DUTY cycles %0d", cycles);

  cps_ce_counter u_store_even (
    .clk (u_bench.dut.u_store_engine.u_stage.u_even_ram.u_mem.clk),
    .ce  (u_bench.dut.u_store_engine.u_stage.u_even_ram.u_mem.ce_in)
  );

  cps_ce_counter u_store_odd (
    .clk (u_bench.dut.u_store_engine.u_stage.u_odd_ram.u_mem.clk),
    .ce  (u_bench.dut.u_store_engine.u_stage.u_odd_ram.u_mem.ce_in)
  );

  cps_ce_counter u_free_stack (
    .clk (u_bench.dut.u_free_stack.u_stack_ram.u_mem.clk),
    .ce  (u_bench.dut.u_free_stack.u_stack_ram.u_mem.ce_in)
  );

  cps_ce_counter u_tag (
    .clk (u_bench.dut.u_tec.u_tag_ram.u_mem.clk),
    .ce  (u_bench.dut.u_tec.u_tag_ram.u_mem.ce_in)
  );

  cps_ce_counter u_data (
    .clk (u_bench.dut.u_tec.u_data_ram.u_mem.clk),
    .ce  (u_bench.dut.u_tec.u_data_ram.u_mem.ce_in)
  );

  cps_ce_counter u_link_cache (
    .clk (u_bench.dut.u_link_cache.u_link_ram.u_mem.clk),
    .ce  (u_bench.dut.u_link_cache.u_link_ram.u_mem.ce_in)
  );

  cps_ce_counter u_load_even (
    .clk (u_bench.dut.u_load_engine.u_stage.u_even_ram.u_mem.clk),
    .ce  (u_bench.dut.u_load_engine.u_stage.u_even_ram.u_mem.ce_in)
  );

  cps_ce_counter u_load_odd (
    .clk (u_bench.dut.u_load_engine.u_stage.u_odd_ram.u_mem.clk),
    .ce  (u_bench.dut.u_load_engine.u_stage.u_odd_ram.u_mem.ce_in)
  );

endmodule

module cps_ce_counter (
  input logic clk,
  input logic ce
);

  int unsigned edges;
  int unsigned enabled;

  always @(posedge clk) begin
    edges <= edges + 1;
    if (ce === 1'b1) enabled <= enabled + 1;
  end

  final $display("DUTY %m %0d %0d", enabled, edges);

endmodule
