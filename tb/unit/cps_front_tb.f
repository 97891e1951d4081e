--output-split-cfuncs 0
rtl/cps_pkg.sv
rtl/cps_sync.sv
rtl/cps_clock_gate.sv
rtl/cps_clock_reset.sv
rtl/cps_csr.sv
rtl/cps_cmd.sv
tb/unit/cps_front_tb.sv
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
