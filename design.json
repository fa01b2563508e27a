{
  "top": "vrob",
  "files": [
    "rtl/vrob_sync.v",
    "rtl/vrob_reset_sync.v",
    "rtl/vrob_clock_gate.v",
    "rtl/vrob_sram_64x64.v",
    "rtl/vrob_sram_128x64.v",
    "rtl/vrob_ring_port.v",
    "rtl/vrob_ring_regs.v",
    "rtl/vrob_ring.v",
    "rtl/vrob_lane_buffer.v",
    "rtl/vrob_coalesce.v",
    "rtl/vrob_refill.v",
    "rtl/vrob_window.v",
    "rtl/vrob_point_copy.v",
    "rtl/vrob_commit.v",
    "rtl/vrob_release.v",
    "rtl/vrob_precise.v",
    "rtl/vrob_order.v",
    "rtl/vrob_alloc.v",
    "rtl/vrob.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vrob_tb",
    "files": [
      "tb/vrob_model.sv",
      "tb/vrob_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=long",
      "+test=short",
      "+test=random",
      "+test=conflict",
      "+test=fault",
      "+test=fence",
      "+test=ring",
      "+test=window",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_both"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/vrob_model.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/vrob_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_commit_groups_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}