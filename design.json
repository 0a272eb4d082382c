{
  "top": "rxdf",
  "files": [
    "rtl/rxdf_sync.sv",
    "rtl/rxdf_reset_sync.sv",
    "rtl/rxdf_clock_gate.sv",
    "rtl/rxdf_input_slice.sv",
    "rtl/rxdf_descriptor_tracker.sv",
    "rtl/rxdf_fill_map.sv",
    "rtl/rxdf_removal_stage.sv",
    "rtl/rxdf_merge.sv",
    "rtl/rxdf_compactor.sv",
    "rtl/rxdf_flush_phase.sv",
    "rtl/rxdf_buffer_write.sv",
    "rtl/rxdf_buffer_bank.sv",
    "rtl/rxdf_buffer.sv",
    "rtl/rxdf_queue_ram.sv",
    "rtl/rxdf_queue.sv",
    "rtl/rxdf_fill_loop.sv",
    "rtl/rxdf_rebuilder.sv",
    "rtl/rxdf_column_output.sv",
    "rtl/rxdf_regfile.sv",
    "rtl/rxdf_dsp_events.sv",
    "rtl/rxdf_otn_status.sv",
    "rtl/rxdf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_dsp",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    },
    {
      "port": "clk_otn",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_cfg",
      "period_ns": 1.7776,
      "target_ns": 1.7776
    }
  ],
  "reset": {
    "port": "rst_dsp_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_otn_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rxdf_tb",
    "files": [
      "tb/rxdf_model.sv",
      "tb/rxdf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=rates",
      "+test=runs",
      "+test=reset_dsp",
      "+test=reset_otn",
      "+test=reset_ratio +seed=2 +dsp_ns=16",
      "+test=reset_ratio +seed=2 +otn_ns=1.4813",
      "+test=reset_cfg",
      "+test=errors",
      "+test=regs",
      "+test=linerate",
      "+test=requests"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/rxdf_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/rxdf.sdc"
    ]
  },
  "goal": {
    "figure": "bench_otuc4_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
