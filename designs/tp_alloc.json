{
  "top": "tp_alloc",
  "files": [
    "rtl/tp_pkg.sv",
    "rtl/tp_alloc.sv",
    "rtl/tp_alloc_lane.sv",
    "rtl/tp_alloc_curve.sv",
    "rtl/tp_alloc_engine.sv",
    "rtl/tp_ram_256x64.sv",
    "rtl/tp_regfile_128x64.sv",
    "rtl/tp_clock_gate.sv"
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
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "tp_tb",
    "files": [
      "rtl/tp_slice.sv",
      "rtl/tp_slice_bank.sv",
      "rtl/tp_slice_hash.sv",
      "rtl/tp_sync2.sv",
      "rtl/tp_top.sv",
      "rtl/tp_top_apb_clk.sv",
      "rtl/tp_top_apb_pclk.sv",
      "rtl/tp_top_quota.sv",
      "rtl/tp_top_regs.sv",
      "rtl/tp_top_station.sv",
      "tb/tp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/*.hex"
    ],
    "instance": "dut.u_alloc",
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
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tp_alloc/config.mk",
    "sdc": [
      "constraints/tp_alloc.sdc"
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
