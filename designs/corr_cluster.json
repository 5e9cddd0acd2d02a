{
  "top": "corr_cluster",
  "files": [
    "rtl/corr_clock_gate.v",
    "rtl/corr_cluster.v",
    "rtl/corr_context_store.v",
    "rtl/corr_dump_unit.v",
    "rtl/corr_lane.v",
    "rtl/corr_lane_accum.v",
    "rtl/corr_lane_carrier.v",
    "rtl/corr_lane_code.v",
    "rtl/corr_lane_fetch.v",
    "rtl/corr_lane_replica.v",
    "rtl/corr_lane_sum.v",
    "rtl/corr_lane_wipe.v",
    "rtl/corr_sample_buffer.v",
    "rtl/corr_sram_128x64.v",
    "rtl/corr_sram_256x64.v",
    "rtl/corr_swap_unit.v",
    "rtl/corr_write_unit.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9259,
      "target_ns": 0.9259
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [],
  "bench": {
    "top": "corr_cluster_tb",
    "files": [
      "tb/corr_cluster_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=basic",
      "+test=races",
      "+test=swap",
      "+test=restart",
      "+test=overflow",
      "+test=credits",
      "+test=start",
      "+test=handover",
      "+test=ahead",
      "+test=schedule",
      "+test=epoch",
      "+test=reserved"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/corr_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "flow/corr_cluster.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
