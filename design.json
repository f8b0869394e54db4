{
  "top": "prs_top",
  "files": [
    "rtl/prs_sync.v",
    "rtl/prs_clock_gate.v",
    "rtl/prs_clock_mux.v",
    "rtl/prs_clock_group.v",
    "rtl/prs_test_bypass.v",
    "rtl/prs_reset_sync.v",
    "rtl/prs_ram_256x64.v",
    "rtl/prs_regfile_64x64.v",
    "rtl/prs_engine_issue.v",
    "rtl/prs_engine_window.v",
    "rtl/prs_engine_table.v",
    "rtl/prs_engine_decide.v",
    "rtl/prs_engine_contexts.v",
    "rtl/prs_engine_result.v",
    "rtl/prs_engine.v",
    "rtl/prs_top_counter.v",
    "rtl/prs_ingress.v",
    "rtl/prs_column.v",
    "rtl/prs_egress.v",
    "rtl/prs_ctrl_port.v",
    "rtl/prs_ctrl_core.v",
    "rtl/prs_ctrl.v",
    "rtl/prs_top.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941176,
      "target_ns": 0.941176
    },
    {
      "port": "cfg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "scan_clk[0]",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "scan_clk[1]",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "scan_clk[2]",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "scan_clk[3]",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "prs_tb",
    "files": [
      "tb/prs_ref.sv",
      "tb/prs_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 12,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=vectors",
      "+test=backpressure",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=table",
      "+test=registers",
      "+test=capture",
      "+test=shift",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/prs_model.py",
  "macros": [
    "prs_engine",
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/prs_top.sdc",
      "constraints/prs_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hdr_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
