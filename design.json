{
  "top": "mlse_top",
  "files": [
    "rtl/mlse_pkg.sv",
    "rtl/mlse_acs_step.sv",
    "rtl/mlse_apb_slave.sv",
    "rtl/mlse_branch_metric.sv",
    "rtl/mlse_broadcast.sv",
    "rtl/mlse_clock_gate.sv",
    "rtl/mlse_core_regs.sv",
    "rtl/mlse_dfe.sv",
    "rtl/mlse_mode_ctrl.sv",
    "rtl/mlse_monitor.sv",
    "rtl/mlse_passthrough.sv",
    "rtl/mlse_ref_table.sv",
    "rtl/mlse_reset_sync.sv",
    "rtl/mlse_sync2.sv",
    "rtl/mlse_tile.sv",
    "rtl/mlse_top.sv",
    "rtl/mlse_trellis.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.9035,
      "target_ns": 0.9035
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "mlse_top_tb",
    "files": [
      "tb/mlse_tb_pkg.sv",
      "tb/mlse_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1fs",
    "plusargs": [
      "+test=workload",
      "+test=trellis",
      "+test=channels",
      "+test=monitor",
      "+test=registers",
      "+test=collisions",
      "+test=resets",
      "+test=reset_sweep",
      "+test=vectors"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mlse_model.py",
  "macros": [
    "mlse_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mlse_top/config.mk",
    "sdc": [
      "constraints/mlse_top.func.sdc",
      "constraints/mlse_top.shift.sdc"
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
