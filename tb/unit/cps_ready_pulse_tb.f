rtl/cps_pkg.sv
rtl/cps_sram_64x256.sv
rtl/cps_sram_256x128.sv
rtl/cps_sram_256x256.sv
rtl/cps_sram_256x64.sv
rtl/cps_sram_256x32.sv
rtl/cps_clock_gate.sv
rtl/cps_sync.sv
rtl/cps_clock_reset.sv
rtl/cps_csr.sv
rtl/cps_cmd.sv
rtl/cps_tec.sv
rtl/cps_link_cache.sv
rtl/cps_free_stack.sv
rtl/cps_out_buffer.sv
rtl/cps_stage_fifo.sv
rtl/cps_compressor.sv
rtl/cps_code_packer.sv
rtl/cps_store_engine.sv
rtl/cps_load_engine.sv
rtl/cps_decompressor.sv
rtl/cps_axi_master.sv
rtl/cps.sv
models/fakeram7_256x256.sv
models/fakeram7_256x32.sv
models/fakeram7_64x256.sv
models/fakeram_256x128.sv
models/fakeram_256x64.sv
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
tb/cps_ref_pkg.sv
tb/unit/cps_ready_pulse_tb.sv
