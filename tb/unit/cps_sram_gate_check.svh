`ifndef CPS_SRAM_GATE_CHECK_SVH
`define CPS_SRAM_GATE_CHECK_SVH

// totals over every bound wrapper
package sram_gate_pkg;
  longint unsigned violations;
  longint unsigned mismatches;
  longint unsigned first_accesses;
  longint unsigned last_accesses;
endpackage

// Each SRAM wrapper gets an ungated copy of its macro, clocked by clk, and
// its read data must equal the copy's after every read of a written word.
// A first access falls in a cycle whose gate opened at that edge, a last
// access in one after which the gate closes.
module cps_sram_gate_check #(
  parameter int ADDR_W = 8,
  parameter int DATA_W = 64
) (
  input logic clk,
  input logic clock_enable,
  input logic ce,
  input logic we,
  input logic [ADDR_W-1:0] addr,
  input logic [DATA_W-1:0] wdata,
  input logic [DATA_W-1:0] rdata
);

  logic [DATA_W-1:0] mem [2**ADDR_W];
  logic written [2**ADDR_W];
  logic [DATA_W-1:0] expected;
  logic expected_known = 1'b0;

  longint unsigned cycles = 0;
  longint unsigned open_cycles = 0;
  longint unsigned access_cycles = 0;
  longint unsigned first = 0;
  longint unsigned last = 0;
  longint unsigned back_to_back = 0;
  int unsigned violations = 0;
  int unsigned mismatches = 0;
  logic open_before = 1'b0;
  logic access_before = 1'b0;

  initial begin
    for (int i = 0; i < 2**ADDR_W; i++) begin
      written[i] = 1'b0;
    end
  end

  // ungated reference
  always @(posedge clk) begin
    if (ce === 1'b1) begin
      if (we === 1'b1) begin
        mem[addr] <= wdata;
        written[addr] <= 1'b1;
      end
      expected <= mem[addr];
      expected_known <= written[addr];
    end
  end

  // gate activity
  always @(posedge clk) begin
    cycles++;
    if (clock_enable === 1'b1) begin
      open_cycles++;
    end
    if (ce === 1'b1) begin
      access_cycles++;
      if (clock_enable !== 1'b1) begin
        violations++;
        sram_gate_pkg::violations++;
        if (violations <= 5) begin
          $display("gate %m: access with the gate closed at %0t", $time);
        end
      end
      if (!open_before) begin
        first++;
        sram_gate_pkg::first_accesses++;
      end
      if (access_before) begin
        back_to_back++;
      end
    end
    if (access_before && clock_enable !== 1'b1) begin
      last++;
      sram_gate_pkg::last_accesses++;
    end
    open_before <= clock_enable === 1'b1;
    access_before <= ce === 1'b1;
  end

  // read data against the reference, away from the edges
  always @(negedge clk) begin
    if (expected_known && rdata !== expected) begin
      mismatches++;
      sram_gate_pkg::mismatches++;
      if (mismatches <= 5) begin
        $display("gate %m: read data %h, ungated %h at %0t", rdata, expected, $time);
      end
    end
  end

  final begin
    $display("gate %m: cycles %0d open %0d access %0d first %0d last %0d back_to_back %0d violations %0d mismatches %0d",
             cycles, open_cycles, access_cycles, first, last, back_to_back, violations, mismatches);
  end

endmodule

bind cps_sram_64x256 cps_sram_gate_check #(.ADDR_W(6), .DATA_W(256)) u_gate_check (.*);
bind cps_sram_256x128 cps_sram_gate_check #(.ADDR_W(8), .DATA_W(128)) u_gate_check (.*);
bind cps_sram_256x256 cps_sram_gate_check #(.ADDR_W(8), .DATA_W(256)) u_gate_check (.*);
bind cps_sram_256x64 cps_sram_gate_check #(.ADDR_W(8), .DATA_W(64)) u_gate_check (.*);
bind cps_sram_256x32 cps_sram_gate_check #(.ADDR_W(8), .DATA_W(32)) u_gate_check (.*);

`endif
