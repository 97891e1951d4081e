`timescale 1ns/1ps

module reset_known_tb;

  `include "cps_ports.svh"

  // at power-up the core copies the configuration registers while its reset
  // is held, so that reset lasts until the register domain has taken its own
  localparam int CORE_RESET_CYCLES = 9;
  localparam int REG_RESET_CYCLES = 10;
  localparam int WATCH_CYCLES = 400;

  // clk edges after the release of reg_rst_n: the last edge of the held-open
  // gate, and the edge at which the register port opens
  localparam int GATE_CLOSE_EDGE = 7;
  localparam int PORT_OPEN_EDGE = 11;
  localparam int REG_FREE_CYCLE = REG_RESET_CYCLES + PORT_OPEN_EDGE;

  cps u_cps (.*);

  // core clock, 850 MHz
  initial clk = 1'b0;
  always #0.588 clk = ~clk;

  // outputs that must be known once the reset behind them has ended
  logic [44:0] core_controls;
  logic [9:0] register_controls;
  assign core_controls = {cmd_ready, pgi_ready, rsp_valid, pgo_valid, pgo_last, m_axi_awvalid, m_axi_wvalid,
    m_axi_wlast, m_axi_bready, m_axi_arvalid, m_axi_rready, m_axi_awid, m_axi_awlen, m_axi_awsize,
    m_axi_awburst, m_axi_arid, m_axi_arlen, m_axi_arsize, m_axi_arburst};
  assign register_controls = {s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_bresp, s_axil_arready,
    s_axil_rvalid, s_axil_rresp, reg_clk_phase};

  string core_names [] = '{"cmd_ready", "pgi_ready", "rsp_valid", "pgo_valid", "pgo_last", "m_axi_awvalid",
    "m_axi_wvalid", "m_axi_wlast", "m_axi_bready", "m_axi_arvalid", "m_axi_rready", "m_axi_awid",
    "m_axi_awlen", "m_axi_awsize", "m_axi_awburst", "m_axi_arid", "m_axi_arlen", "m_axi_arsize",
    "m_axi_arburst"};
  int core_widths [] = '{1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 4, 8, 3, 2, 4, 8, 3, 2};
  string register_names [] = '{"s_axil_awready", "s_axil_wready", "s_axil_bvalid", "s_axil_bresp",
    "s_axil_arready", "s_axil_rvalid", "s_axil_rresp", "reg_clk_phase"};
  int register_widths [] = '{1, 1, 1, 2, 1, 1, 2, 1};

  int core_unknown [];
  int register_unknown [];
  int core_first [];
  int register_first [];

  // Counts the cycles in which a field of the vector is X or Z; the
  // names run from the most significant field down.
  task automatic count_unknown(input logic [63:0] value, input int total, input int widths [],
      ref int unknown [], ref int first [], input int cycle);
    int low;
    low = total;
    for (int field = 0; field < widths.size(); field++) begin
      low -= widths[field];
      for (int bit_index = low; bit_index < low + widths[field]; bit_index++) begin
        if ($isunknown(value[bit_index])) begin
          if (!unknown[field]) first[field] = cycle;
          unknown[field]++;
          break;
        end
      end
    end
  endtask

  int phase_wrong;
  int phase_first;

  // The register port is in reset when reg_rst_n rises and until the edge
  // that opens it. reg_clk_phase is high while the gate is held open and
  // alternates from its last edge on.
  function automatic int register_release_wrong(int cycle);
    logic [4:0] handshakes;
    logic phase_wanted;
    handshakes = {s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid};
    if (cycle == REG_RESET_CYCLES && handshakes !== 5'b00000) begin
      $display("reset_known: register port %b in cycle %0d, when reg_rst_n rises", handshakes, cycle);
      return 1;
    end
    if (cycle < REG_RESET_CYCLES) begin
      return 0;
    end
    if (cycle < REG_RESET_CYCLES + GATE_CLOSE_EDGE) begin
      phase_wanted = 1'b1;
    end else begin
      phase_wanted = (REG_FREE_CYCLE - cycle) % 2 != 0;
    end
    if (reg_clk_phase !== phase_wanted) begin
      if (!phase_wrong) phase_first = cycle;
      phase_wrong++;
    end
    if (cycle == REG_FREE_CYCLE - 1 && handshakes !== 5'b00000) begin
      $display("reset_known: register port %b in cycle %0d, still in reset", handshakes, cycle);
      return 1;
    end
    if (cycle == REG_FREE_CYCLE && handshakes !== 5'b11100) begin
      $display("reset_known: register port %b in cycle %0d, out of reset and idle", handshakes, cycle);
      return 1;
    end
    return 0;
  endfunction

  initial begin
    int failures;

    if ($bits(core_controls) != core_widths.sum() || $bits(register_controls) != register_widths.sum()) begin
      $fatal(1, "reset_known: the field widths do not add up to the watched vectors");
    end
    core_unknown = new[core_names.size()];
    register_unknown = new[register_names.size()];
    core_first = new[core_names.size()];
    register_first = new[register_names.size()];

    // both resets from the first cycle, the register reset for its minimum
    // length and the core reset as power-up orders it
    failures = 0;
    inputs_idle();
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    for (int cycle = 1; cycle <= REG_FREE_CYCLE + WATCH_CYCLES; cycle++) begin
      @(negedge clk);
      if (cycle == CORE_RESET_CYCLES) core_rst_n = 1'b1;
      if (cycle == REG_RESET_CYCLES) reg_rst_n = 1'b1;
      if (cycle > CORE_RESET_CYCLES) begin
        count_unknown(64'(core_controls), $bits(core_controls), core_widths, core_unknown, core_first, cycle);
      end
      if (cycle >= REG_RESET_CYCLES) begin
        count_unknown(64'(register_controls), $bits(register_controls), register_widths, register_unknown,
          register_first, cycle);
      end
      failures += register_release_wrong(cycle);
    end

    // verdict
    foreach (core_names[field]) begin
      if (core_unknown[field]) begin
        $display("reset_known: %s unknown in %0d cycles after the core reset, first in cycle %0d",
          core_names[field], core_unknown[field], core_first[field]);
        failures++;
      end
    end
    foreach (register_names[field]) begin
      if (register_unknown[field]) begin
        $display("reset_known: %s unknown in %0d cycles after the register reset, first in cycle %0d",
          register_names[field], register_unknown[field], register_first[field]);
        failures++;
      end
    end
    if (phase_wrong) begin
      $display("reset_known: reg_clk_phase out of phase in %0d cycles after the register reset, first in cycle %0d",
        phase_wrong, phase_first);
      failures++;
    end
    $display("reset_known: %0d control outputs watched for %0d cycles after release, %0d faults",
      core_names.size() + register_names.size(), WATCH_CYCLES, failures);
    if (failures) begin
      $error("reset_known: control outputs unknown or out of phase after reset");
      $display("RESET KNOWN FAIL");
    end else begin
      $display("RESET KNOWN PASS");
    end
    $finish;
  end

endmodule
