module cps_link_cache
  import cps_pkg::*;
(
  input  logic clk,
  input  logic core_reset,

  input  logic sweep_valid,
  input  logic [7:0] sweep_index,

  input  logic lookup_valid,
  output logic lookup_ready,
  input  logic [PTR_W-1:0] lookup_sector,
  input  logic [1:0] lookup_slot,

  output logic result_valid,
  output logic [1:0] result_slot,
  output logic result_hit,
  output logic [PTR_W-1:0] result_next,

  input  logic fill_valid,
  output logic fill_ready,
  input  logic [PTR_W-1:0] fill_sector,
  input  logic [PTR_W-1:0] fill_next,

  input  logic write_valid,
  output logic write_ready,
  input  logic [PTR_W-1:0] write_sector,
  input  logic [PTR_W-1:0] write_next,

  output logic hit_event,
  output logic miss_event
);

  // port priority: write, fill, lookup
  logic open_port;
  logic write_go;
  logic fill_go;
  logic lookup_go;

  assign open_port = ~core_reset & ~sweep_valid;
  assign write_ready = open_port;
  assign fill_ready = open_port & ~write_valid;
  assign lookup_ready = open_port & ~write_valid & ~fill_valid;

  assign write_go = write_valid & write_ready;
  assign fill_go = fill_valid & fill_ready;
  assign lookup_go = lookup_valid & lookup_ready;

  // line holds valid, tag sector[27:8] and next sector
  logic ram_ce;
  logic ram_we;
  logic [7:0] ram_addr;
  logic [63:0] ram_wdata;
  logic [63:0] ram_rdata;

  always_comb begin
    ram_wdata = '0;
    if (sweep_valid) begin
      ram_addr = sweep_index;
    end else if (write_valid) begin
      ram_addr = write_sector[7:0];
      ram_wdata[48:0] = {1'b1, write_sector[27:8], write_next};
    end else if (fill_valid) begin
      ram_addr = fill_sector[7:0];
      ram_wdata[48:0] = {1'b1, fill_sector[27:8], fill_next};
    end else begin
      ram_addr = lookup_sector[7:0];
    end
  end

  assign ram_we = sweep_valid | write_go | fill_go;
  assign ram_ce = ram_we | lookup_go;

  // sram clock gate
  // every request comes from a register of the sweep counter or of an
  // engine and stays until it is served, so the gate follows the requests
  logic ram_open;

  assign ram_open = sweep_valid | write_valid | fill_valid | lookup_valid;

  cps_sram_256x64 u_link_ram (
    .clk          (clk),
    .clock_enable (ram_open),
    .ce           (ram_ce),
    .we           (ram_we),
    .addr         (ram_addr),
    .wdata        (ram_wdata),
    .rdata        (ram_rdata)
  );

  // read stage
  logic read_valid;
  logic [1:0] read_slot;
  logic [19:0] read_tag;
  logic line_hit;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= lookup_go;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_go) begin
      read_slot <= lookup_slot;
      read_tag <= lookup_sector[27:8];
    end
  end

  assign line_hit = ram_rdata[48] & (ram_rdata[47:28] == read_tag);

  // result registers
  always_ff @(posedge clk) begin
    if (core_reset) begin
      result_valid <= 1'b0;
      hit_event <= 1'b0;
      miss_event <= 1'b0;
    end else begin
      result_valid <= read_valid;
      hit_event <= read_valid & line_hit;
      miss_event <= read_valid & ~line_hit;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      result_slot <= read_slot;
      result_hit <= line_hit;
      result_next <= ram_rdata[27:0];
    end
  end

  // assertion
  // A core reset lasts longer than one cycle, so a lookup in flight when it
  // starts never reaches result_valid after it ends.
  reset_clears_lookup: assert property (@(posedge clk) !core_reset && $past(core_reset) |-> !$past(read_valid));

endmodule
