`include "models/sram_access.svh"

module fakeram_256x128 (
  input  logic clk,
  input  logic ce_in,
  input  logic we_in,
  input  logic [7:0] addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] mem [0:255];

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
        sram_access_pkg::writes["fakeram_256x128"]++;
      end else begin
        sram_access_pkg::reads["fakeram_256x128"]++;
      end
    end
  end

endmodule
