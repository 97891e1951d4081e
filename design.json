{
  "top": "cps",
  "files": [
    "rtl/cps_pkg.sv",
    "rtl/cps_sram_64x256.sv",
    "rtl/cps_sram_256x128.sv",
    "rtl/cps_sram_256x256.sv",
    "rtl/cps_sram_256x64.sv",
    "rtl/cps_sram_256x32.sv",
    "rtl/cps_clock_gate.sv",
    "rtl/cps_sync.sv",
    "rtl/cps_clock_reset.sv",
    "rtl/cps_csr.sv",
    "rtl/cps_cmd.sv",
    "rtl/cps_tec.sv",
    "rtl/cps_link_cache.sv",
    "rtl/cps_free_stack.sv",
    "rtl/cps_out_buffer.sv",
    "rtl/cps_stage_fifo.sv",
    "rtl/cps_compressor.sv",
    "rtl/cps_code_packer.sv",
    "rtl/cps_store_engine.sv",
    "rtl/cps_load_engine.sv",
    "rtl/cps_decompressor.sv",
    "rtl/cps_axi_master.sv",
    "rtl/cps.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cps_tb",
    "files": [
      "tb/cps_ref_pkg.sv",
      "tb/cps_mem_model.sv",
      "tb/cps_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=both_resets +seed=3",
      "+test=reset_min",
      "+test=errors",
      "+test=policy",
      "+test=order",
      "+test=spill",
      "+test=format"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "tb/cps_ref_pkg.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x128",
    "fakeram7_256x256",
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/cps_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_store_page_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
