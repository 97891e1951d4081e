module cps_clock_reset (
  input  logic clk,
  input  logic core_rst_n,
  input  logic reg_rst_n,
  input  logic scan_en,
  input  logic scan_mode,
  output logic clk_reg,
  output logic core_reset,
  output logic reg_reset,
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

  // register clock divider
  logic divider_reset;
  logic divider_reset_q;
  logic phase_run;
  logic toggle;
  logic toggle_next;

  cps_sync u_reg_sync_core (
    .clk (clk),
    .d   (~reg_rst_n),
    .q   (divider_reset)
  );

  always_ff @(posedge clk) begin
    divider_reset_q <= divider_reset;
  end

  // the phase is set only in the first cycle of a register reset, and the
  // toggle keeps running after it, so clk_reg never stops
  assign phase_run = ~divider_reset | divider_reset_q;

  always_comb begin
    if (phase_run) begin
      toggle_next = ~toggle;
    end else begin
      toggle_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    toggle <= toggle_next;
    reg_clk_phase <= toggle_next;
  end

  cps_clock_gate u_reg_gate (
    .clk         (clk),
    .enable      (toggle),
    .test_enable (scan_mode),
    .gated_clk   (clk_reg)
  );

  // register reset
  cps_sync u_reg_sync (
    .clk (clk_reg),
    .d   (~reg_rst_n),
    .q   (reg_reset)
  );

endmodule
