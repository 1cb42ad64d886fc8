{
  "top": "madang_dfe",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_512x32.sv",
    "rtl/cmac.sv",
    "rtl/halfband_decimator.sv",
    "rtl/downconverter.sv",
    "rtl/adc_receiver.sv",
    "rtl/wl_equalizer.sv",
    "rtl/stream_out.sv",
    "rtl/dfe_channel.sv",
    "rtl/lms_engine.sv",
    "rtl/cal_estimator.sv",
    "rtl/reg_frontend.sv",
    "rtl/register_port.sv",
    "rtl/anc_pipeline.sv",
    "rtl/clock_reset_control.sv",
    "rtl/madang_dfe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 11.111,
      "target_ns": 11.111
    },
    {
      "port": "clk_adc0",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "clk_adc1",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "clk_reg",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_adc0_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_adc1_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "madang_dfe_tb",
    "files": [
      "tb/dfe_reference_pkg.sv",
      "tb/madang_dfe_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=strobe_phase",
      "+test=calibration",
      "+test=memories",
      "+test=collisions",
      "+test=writeback",
      "+test=reset_core",
      "+test=reset_adc0",
      "+test=reset_adc1",
      "+test=reset_reg"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dfe_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/madang_dfe.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_sample",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}