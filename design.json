{
  "top": "rba",
  "files": [
    "rtl/rba_sync.sv",
    "rtl/rba_clock_gate.sv",
    "rtl/rba_ram_2p.sv",
    "rtl/rba_apb.sv",
    "rtl/rba_schema.sv",
    "rtl/rba_walker.sv",
    "rtl/rba_cfg_xfer.sv",
    "rtl/rba_config.sv",
    "rtl/rba_lvl_ingress.sv",
    "rtl/rba_lvl_queue.sv",
    "rtl/rba_val_queue.sv",
    "rtl/rba_offset_gen.sv",
    "rtl/rba_out_stage.sv",
    "rtl/rba_lane.sv",
    "rtl/rba_merge.sv",
    "rtl/rba_clamp.sv",
    "rtl/rba.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rba_tb",
    "files": [
      "tb/rba_model_pkg.sv",
      "tb/rba_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=nesting",
      "+test=schema",
      "+test=commit",
      "+test=flush",
      "+test=stall",
      "+test=reset",
      "+test=iso",
      "+test=latency"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/rba_model_pkg.sv",
  "macros": [
    "fakeregfile_32x46",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/rba_func.sdc"
    ]
  },
  "goal": {
    "figure": "cycles_per_record",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
