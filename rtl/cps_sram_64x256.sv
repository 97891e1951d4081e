module cps_sram_64x256 (
  input  logic clk,
  input  logic clock_enable,
  input  logic ce,
  input  logic we,
  input  logic [5:0] addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  // macro clock, gated
  logic mem_clk;

  cps_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (1'b0),
    .gated_clk   (mem_clk)
  );

  fakeram7_64x256 u_mem (
    .clk     (mem_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

  // no access while the gate is closed
  access_clock_open: assert property (@(posedge clk) ce |-> clock_enable);

endmodule
