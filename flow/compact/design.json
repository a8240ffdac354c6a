{
  "top": "conon_fex",
  "files": [
    "build/eco1/src/rtl/fex_sync.v",
    "build/eco1/src/rtl/fex_reset_sync.v",
    "build/eco1/src/rtl/fex_clock_gate.v",
    "build/eco1/src/rtl/fex_sram_512x32.v",
    "build/eco1/src/rtl/fex_async_fifo.v",
    "build/eco1/src/rtl/fex_sample_capture.v",
    "build/eco1/src/rtl/fex_cmd_decoder.v",
    "build/eco1/src/rtl/fex_window_reader.v",
    "build/eco1/src/rtl/fex_gain_select.v",
    "build/eco1/src/rtl/fex_derandomizer.v",
    "build/eco1/src/rtl/fex_fit_engine.v",
    "build/eco1/src/rtl/fex_packer.v",
    "build/eco1/src/rtl/fex_config_regs.v",
    "build/eco1/src/rtl/fex_clock_control.v",
    "build/eco1/src/rtl/fex_link_out.v",
    "build/eco1/src/rtl/conon_fex.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "sclk",
      "period_ns": 24.95,
      "target_ns": 24.95
    },
    {
      "port": "pclk",
      "period_ns": 11.764,
      "target_ns": 11.764
    },
    {
      "port": "lclk",
      "period_ns": 12.475,
      "target_ns": 12.475
    }
  ],
  "reset": {
    "port": "pclk_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "sclk_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lclk_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "conon_fex_tb",
    "files": [
      "build/eco1/src/model/fex_model.sv",
      "build/eco1/src/tb/fex_tb_pkg.sv",
      "build/eco1/src/tb/conon_fex_tb.sv"
    ],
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
      "+test=registers +then=commands,sclk_reset_request",
      "+test=fit",
      "+test=drop_saturation",
      "+test=coefficient_write"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco1/src/model/fex_model.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/compact/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_accept_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
