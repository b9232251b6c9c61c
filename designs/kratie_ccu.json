{
  "top": "kratie_ccu",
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
    "rtl/ccu_tile.sv",
    "rtl/ccu_sync.sv",
    "rtl/ccu_reset_ctrl.sv",
    "rtl/ccu_sram_256x128.sv",
    "rtl/ccu_sram_256x64.sv",
    "rtl/ccu_feeder.sv",
    "rtl/ccu_axi_rd.sv",
    "rtl/ccu_node_xbar.sv",
    "rtl/ccu_hiz_xbar.sv",
    "rtl/ccu_survivor.sv",
    "rtl/ccu_tile_status.sv",
    "rtl/ccu_apb_slave.sv",
    "rtl/ccu_apb_regs.sv",
    "rtl/ccu_cfg_bcast.sv",
    "rtl/kratie_ccu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "pclk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": true
    },
    {
      "port": "axi_aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "kratie_ccu_tb",
    "files": [
      "tb/ccu_top_apb_master.sv",
      "tb/ccu_top_axi_slave.sv",
      "tb/ccu_top_launcher.sv",
      "tb/ccu_top_source.sv",
      "tb/kratie_ccu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=cull",
      "+test=halves",
      "+test=errors",
      "+test=registers",
      "+test=dpu",
      "+test=launcher",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=power_on",
      "+test=tiles",
      "+test=occupancy"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ccu_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "ccu_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/kratie_ccu/setup.tcl",
    "sdc": [
      "constraints/kratie_ccu/kratie_ccu.sdc"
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
