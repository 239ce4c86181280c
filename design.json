{
  "top": "evsched",
  "files": [
    "rtl/common/evsched_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/mbist_ctrl.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/rr_arbiter.sv",
    "rtl/common/sram_128x64.sv",
    "rtl/common/sram_64x64.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/qgroup/qgroup.sv",
    "rtl/qgroup/qgroup_config.sv",
    "rtl/qgroup/qgroup_dispatch.sv",
    "rtl/qgroup/qgroup_enqueue.sv",
    "rtl/qgroup/qgroup_find_first.sv",
    "rtl/qgroup/qgroup_flow_table.sv",
    "rtl/qgroup/qgroup_prefix_or.sv",
    "rtl/qgroup/qgroup_queues.sv",
    "rtl/qgroup/qgroup_scheduler.sv",
    "rtl/top/config_unit.sv",
    "rtl/top/egress_alloc.sv",
    "rtl/top/egress_buffer.sv",
    "rtl/top/evsched.sv",
    "rtl/top/ingress.sv",
    "rtl/top/match_alloc.sv",
    "rtl/top/release_lane.sv",
    "rtl/top/tap_ctrl.sv",
    "rtl/top/tap_mbist_dr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.1198,
      "target_ns": 1.1198
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "evsched_tb",
    "files": [
      "tb/tap_driver.sv",
      "tb/evsched_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=capacity",
      "+test=workload",
      "+test=latency",
      "+test=mbist",
      "+test=resets",
      "+test=deadlock",
      "+test=limits",
      "+test=atomic",
      "+test=bypass",
      "+test=egress",
      "+test=config",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/evsched_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "qgroup"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/evsched/config.mk",
    "sdc": [
      "sdc/evsched/func.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
