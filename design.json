{
  "top": "coua_hsa",
  "files": [
    "rtl/hsa_pkg.sv",
    "rtl/hsa_async_fifo.sv",
    "rtl/hsa_buffer.sv",
    "rtl/hsa_carrier_loop.sv",
    "rtl/hsa_clock_gate.sv",
    "rtl/hsa_cordic.sv",
    "rtl/hsa_derotator.sv",
    "rtl/hsa_equalizer.sv",
    "rtl/hsa_farrow.sv",
    "rtl/hsa_fourth_power.sv",
    "rtl/hsa_gardner.sv",
    "rtl/hsa_host.sv",
    "rtl/hsa_input.sv",
    "rtl/hsa_jump_detector.sv",
    "rtl/hsa_output.sv",
    "rtl/hsa_path.sv",
    "rtl/hsa_predictor.sv",
    "rtl/hsa_reset_sync.sv",
    "rtl/hsa_seed_estimator.sv",
    "rtl/hsa_sine_table.sv",
    "rtl/hsa_slicer.sv",
    "rtl/hsa_sram.sv",
    "rtl/hsa_switch_control.sv",
    "rtl/hsa_sync.sv",
    "rtl/coua_hsa.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_dsp",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "clk_fec",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_dsp_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fec_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "coua_hsa_tb",
    "files": [
      "tb/coua_hsa_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=offset_fast",
      "+test=offset_slow",
      "+test=notice_early",
      "+test=notice_late",
      "+test=detect_only",
      "+test=swap_back",
      "+test=long_gap",
      "+test=reset_pending",
      "+test=false_event",
      "+test=host",
      "+test=fifo_resets"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/hsa_model",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/coua_hsa_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_symbol",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
