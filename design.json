{
  "top": "conon_fex",
  "files": [
    "rtl/fex_sync.v",
    "rtl/fex_reset_sync.v",
    "rtl/fex_clock_gate.v",
    "rtl/fex_sram_512x32.v",
    "rtl/fex_async_fifo.v",
    "rtl/fex_sample_capture.v",
    "rtl/fex_cmd_decoder.v",
    "rtl/fex_window_reader.v",
    "rtl/fex_gain_select.v",
    "rtl/fex_derandomizer.v",
    "rtl/fex_fit_engine.v",
    "rtl/fex_packer.v",
    "rtl/fex_config_regs.v",
    "rtl/fex_clock_control.v",
    "rtl/fex_link_out.v",
    "rtl/conon_fex.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "sclk", "period_ns": 24.95, "target_ns": 24.95},
    {"port": "pclk", "period_ns": 11.764, "target_ns": 11.764},
    {"port": "lclk", "period_ns": 12.475, "target_ns": 12.475}
  ],
  "reset": {"port": "pclk_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "sclk_rst_n", "active": "low", "sync": false},
    {"port": "lclk_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "conon_fex_tb",
    "files": ["model/fex_model.sv", "tb/fex_tb_pkg.sv", "tb/conon_fex_tb.sv"],
    "inc": [],
    "timescale": "1ns/1ps",
    "seconds": 2,
    "plusargs": [
      "+test=workload",
      "+test=spacing",
      "+test=latency",
      "+test=sclk_reset +then=sclk_reset_window",
      "+test=pclk_reset",
      "+test=lclk_reset +then=lclk_reset_record",
      "+test=config +then=sclk_reset_flag",
      "+test=full",
      "+test=registers",
      "+test=fit",
      "+test=commands +then=sclk_reset_request",
      "+test=drop_saturation"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fex_model.sv",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_accept_interval_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
