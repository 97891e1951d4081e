`include "models/sram_access.svh"

module fakeram7_256x32 (
  input  logic clk,
  input  logic ce_in,
  input  logic we_in,
  input  logic [7:0] addr_in,
  input  logic [31:0] wd_in,
  output logic [31:0] rd_out
);

  logic [31:0] mem [0:255];

  // write replaces the word; a write cycle reads the old word
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end
  end

  // access counts
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        sram_access_pkg::writes["fakeram7_256x32"]++;
      end else begin
        sram_access_pkg::reads["fakeram7_256x32"]++;
      end
    end
  end

endmodule
