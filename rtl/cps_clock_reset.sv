module cps_clock_reset (
  input  logic clk,
  input  logic core_rst_n,
  input  logic reg_rst_n,
  input  logic scan_en,
  input  logic scan_mode,
  output logic clk_reg,
  output logic core_reset,
  output logic reg_reset,
  output logic reg_port_reset,
  output logic sweep_start,
  output logic reg_clk_phase
);

  // core reset
  logic core_reset_q;

  cps_sync u_core_sync (
    .clk (clk),
    .d   (~core_rst_n),
    .q   (core_reset)
  );

  always_ff @(posedge clk) begin
    core_reset_q <= core_reset;
  end

  assign sweep_start = core_reset_q & ~core_reset;

  // register reset on clk, stretched
  // the gate opens only after the register domain has loaded its reset
  // values on one half-rate edge and loaded them again on the next, because
  // its own paths are timed at two core periods and must be settled before
  // the first core-rate cycle
  localparam int OPEN_DELAY = 5;

  logic divider_reset;
  logic [OPEN_DELAY-1:0] reset_delay;
  logic gate_hold;
  logic reset_stretch;

  cps_sync u_reg_sync_core (
    .clk (clk),
    .d   (~reg_rst_n),
    .q   (divider_reset)
  );

  always_ff @(posedge clk) begin
    reset_delay <= {reset_delay[OPEN_DELAY-2:0], divider_reset};
  end

  assign gate_hold = reset_delay[OPEN_DELAY-1];
  assign reset_stretch = divider_reset | (|reset_delay);

  // register clock divider
  // the hold forces the gate open and clears the toggle, so both are known
  // from any start state, and the toggle runs from 0 once the hold ends
  logic toggle;
  logic toggle_next;
  logic gate_enable;

  assign toggle_next = ~gate_hold & ~toggle;
  assign gate_enable = toggle | gate_hold;

  always_ff @(posedge clk) begin
    toggle <= toggle_next;
    reg_clk_phase <= toggle_next | reset_delay[OPEN_DELAY-2];
  end

  cps_clock_gate u_reg_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_mode),
    .gated_clk   (clk_reg)
  );

  // register reset on clk_reg
  // clk_reg is gated from clk, so the stretched reset arrives on a timed path
  // and needs no synchronizer; the second flop holds the release until the
  // second half-rate edge after the stretched reset ends
  logic reset_stretch_q;

  assign reg_port_reset = reset_stretch | reset_stretch_q;

  always_ff @(posedge clk_reg) begin
    reset_stretch_q <= reset_stretch;
    reg_reset <= reg_port_reset;
  end

endmodule
