module slvt_heavy (clk);
  input clk;
  wire first_q;
  wire second_d;

  DFFHQNx1_ASAP7_75t_SL first_flop (.CLK(clk), .D(second_d), .QN(first_q));
  DFFHQNx1_ASAP7_75t_SL second_flop (.CLK(clk), .D(second_d), .QN());
  INVx1_ASAP7_75t_R inverter (.A(first_q), .Y(second_d));
endmodule
