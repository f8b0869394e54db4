{
  "top": "prs_engine",
  "files": [
    "rtl/prs_clock_gate.v",
    "rtl/prs_ram_256x64.v",
    "rtl/prs_regfile_64x64.v",
    "rtl/prs_engine_issue.v",
    "rtl/prs_engine_window.v",
    "rtl/prs_engine_table.v",
    "rtl/prs_engine_decide.v",
    "rtl/prs_engine_contexts.v",
    "rtl/prs_engine_result.v",
    "rtl/prs_engine.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941176,
      "target_ns": 0.941176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "prs_tb",
    "files": [
      "rtl/prs_sync.v",
      "rtl/prs_clock_mux.v",
      "rtl/prs_clock_group.v",
      "rtl/prs_test_bypass.v",
      "rtl/prs_reset_sync.v",
      "rtl/prs_top_counter.v",
      "rtl/prs_ingress.v",
      "rtl/prs_column.v",
      "rtl/prs_egress.v",
      "rtl/prs_ctrl_port.v",
      "rtl/prs_ctrl_core.v",
      "rtl/prs_ctrl.v",
      "rtl/prs_top.v",
      "tb/prs_ref.sv",
      "tb/prs_tb.sv"
    ],
    "inc": [
      "rtl",
      "tb"
    ],
    "instance": "dut.u_engine0",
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
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 12,
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/prs_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/prs_engine.tcl",
    "sdc": [
      "constraints/prs_engine.sdc",
      "constraints/prs_engine_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
