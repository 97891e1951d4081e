`timescale 1ns/1ps

module gate_duty_tb;

  cps_tb bench ();

  localparam int GATES = 6;

  string names [GATES] = '{"r", "ar", "aw", "w", "pgo", "rsp"};
  int bits [GATES] = '{256, 52, 52, 289, 257, 40};
  logic [GATES-1:0] enables;
  longint closed [GATES];
  longint cycles = 0;

  assign enables = {bench.dut.u_cmd.rsp_front_enable,
                    bench.dut.u_decompressor.u_pgo_buffer.front_enable,
                    bench.dut.u_axi_master.u_w_buffer.front_enable,
                    bench.dut.u_axi_master.u_aw_buffer.front_enable,
                    bench.dut.u_axi_master.u_ar_buffer.front_enable,
                    bench.dut.u_axi_master.r_enable};

  initial begin
    foreach (closed[gate]) closed[gate] = 0;
  end

  // core cycles outside the core reset
  always @(posedge bench.clk) begin
    if (bench.dut.u_axi_master.core_reset === 1'b0) begin
      cycles++;
      for (int gate = 0; gate < GATES; gate++) begin
        if (enables[gate] === 1'b0) closed[gate]++;
      end
    end
  end

  final begin
    longint all_bits;
    longint removed;
    all_bits = 0;
    removed = 0;
    for (int gate = 0; gate < GATES; gate++) begin
      $display("gate_duty: %-4s %4d bits  closed in %0d of %0d cycles (%.1f%%)", names[gate], bits[gate],
        closed[gate], cycles, 100.0 * closed[gate] / cycles);
      all_bits += bits[gate];
      removed += closed[gate] * bits[gate];
    end
    $display("gate_duty: %0d register-cycles of %0d removed (%.1f%%), %.0f registers a cycle on average",
      removed, all_bits * cycles, 100.0 * removed / (all_bits * cycles), 1.0 * removed / cycles);
  end

endmodule
