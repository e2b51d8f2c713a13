{
  "top": "tp_top",
  "files": [
    "rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "tp_tb",
    "files": [
      "tb/tp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/*.hex"
    ],
    "seconds": 8,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=forwarding",
      "+test=conflicts",
      "+test=quota_stall",
      "+test=epoch_config",
      "+test=counter_reads",
      "+test=decay",
      "+test=resets",
      "+test=presetn_cancel",
      "+test=register_map",
      "+test=apb_reset",
      "+test=curves"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/*.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64",
    "tp_slice",
    "tp_alloc"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tp_top/config.mk",
    "sdc": [
      "constraints/tp_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookups_per_cycle",
    "claimed": 8.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
