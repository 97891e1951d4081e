module cps_out_buffer #(
  parameter int WIDTH = 8
) (
  input  logic clk,
  input  logic reset,

  input  logic in_active,
  input  logic in_valid,
  output logic in_room,
  input  logic [WIDTH-1:0] in_data,

  output logic out_valid,
  input  logic out_ready,
  output logic [WIDTH-1:0] out_data
);

  // The output register drives the pins and a second entry sits behind it.
  // out_ready reaches only the two load enables, each through one gate, so
  // that a ready input from the pin needs no register of its own. in_room
  // is a register, so the source never waits on out_ready.
  logic back_valid_q;
  logic [WIDTH-1:0] back_data_q;
  logic push;
  logic front_load;
  logic hold_back;

  assign in_room = ~back_valid_q;
  assign push = in_valid & ~back_valid_q;
  assign front_load = ~out_valid | out_ready;
  assign hold_back = out_valid & (back_valid_q | push);

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      back_valid_q <= 1'b0;
    end else begin
      if (front_load) begin
        out_valid <= back_valid_q | push;
      end
      back_valid_q <= hold_back & ~out_ready;
    end
  end

  // output register clock
  // The gate is open where a valid word can load: from the entry behind, or
  // from the source, whose registered in_active is high in every cycle of
  // in_valid. A word waiting at the pins is kept by its hold multiplexer,
  // and the reset opens the gate so that the register leaves reset known.
  logic front_enable;
  logic front_clk;

  assign front_enable = reset | back_valid_q | in_active;

  cps_clock_gate u_front_gate (
    .clk         (clk),
    .enable      (front_enable),
    .test_enable (1'b0),
    .gated_clk   (front_clk)
  );

  always_ff @(posedge front_clk) begin
    if (front_load) begin
      out_data <= back_valid_q ? back_data_q : in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      back_data_q <= in_data;
    end
  end

  assert property (@(posedge clk) disable iff (reset !== 1'b0) in_valid |-> in_active);

endmodule
