{
  "top": "ccu_tile",
  "files": [
    "rtl/ccu_clock_gate.sv",
    "rtl/ccu_booth_code.sv",
    "rtl/ccu_mult_csa.sv",
    "rtl/ccu_plane_lane.sv",
    "rtl/ccu_plane_test.sv",
    "rtl/ccu_plane_table.sv",
    "rtl/ccu_project.sv",
    "rtl/ccu_hiz_test.sv",
    "rtl/ccu_ctx_rf.sv",
    "rtl/ccu_sched.sv",
    "rtl/ccu_result_buf.sv",
    "rtl/ccu_inst_table.sv",
    "rtl/ccu_expand.sv",
    "rtl/ccu_compact.sv",
    "rtl/ccu_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ccu_tile_tb",
    "files": [
      "tb/ccu_tile_env.sv",
      "tb/ccu_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=r1_full_trees",
      "+test=s1_two_instances",
      "+test=culling_a",
      "+test=culling_b",
      "+test=culling_c",
      "+test=culling_d",
      "+test=errors",
      "+test=stall",
      "+test=resets",
      "+test=roots_stream",
      "+test=extremes",
      "+test=wide_rows"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ccu_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/ccu_tile/setup.tcl",
    "sdc": [
      "constraints/ccu_tile/ccu_tile.sdc"
    ]
  },
  "goal": {
    "figure": "bench_node_tests_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
