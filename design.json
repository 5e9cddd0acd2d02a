{
  "top": "spadefish_corr",
  "files": [
    "rtl/corr_cfg_parser.v",
    "rtl/corr_clock_gate.v",
    "rtl/corr_cluster.v",
    "rtl/corr_context_store.v",
    "rtl/corr_divider.v",
    "rtl/corr_dump_merge.v",
    "rtl/corr_dump_unit.v",
    "rtl/corr_lane.v",
    "rtl/corr_lane_accum.v",
    "rtl/corr_lane_carrier.v",
    "rtl/corr_lane_code.v",
    "rtl/corr_lane_fetch.v",
    "rtl/corr_lane_replica.v",
    "rtl/corr_lane_sum.v",
    "rtl/corr_lane_wipe.v",
    "rtl/corr_loop_filter.v",
    "rtl/corr_magnitude.v",
    "rtl/corr_nav_link.v",
    "rtl/corr_nav_rx.v",
    "rtl/corr_nav_tx.v",
    "rtl/corr_reset_ctrl.v",
    "rtl/corr_sample_buffer.v",
    "rtl/corr_smp_capture.v",
    "rtl/corr_smp_crossing.v",
    "rtl/corr_smp_packer.v",
    "rtl/corr_spine_column.v",
    "rtl/corr_spine_dump_input.v",
    "rtl/corr_spine_east.v",
    "rtl/corr_spine_west.v",
    "rtl/corr_sram_128x64.v",
    "rtl/corr_sram_256x64.v",
    "rtl/corr_swap_unit.v",
    "rtl/corr_sync2.v",
    "rtl/corr_update_engine.v",
    "rtl/corr_update_queue.v",
    "rtl/corr_write_arbiter.v",
    "rtl/corr_write_unit.v",
    "rtl/spadefish_corr.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9259,
      "target_ns": 0.9259
    },
    {
      "port": "smp_clk",
      "period_ns": 16.0,
      "target_ns": 16.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "smp_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "spadefish_corr_tb",
    "files": [
      "tb/spadefish_corr_tb.sv"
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
      "+test=reset +seed=1",
      "+test=reset +seed=2",
      "+test=reset +seed=3",
      "+test=reset +seed=4",
      "+test=link",
      "+test=race +seed=1",
      "+test=race +seed=2",
      "+test=corners",
      "+test=crossing +clk_ns=6",
      "+test=resets",
      "+test=reserved"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/corr_model.py",
  "macros": [
    "corr_cluster",
    "fakeram7_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "flow/spadefish_corr.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_slot_rate_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
