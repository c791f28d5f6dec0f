{
  "top": "mlse_tile",
  "files": [
    "rtl/mlse_pkg.sv",
    "rtl/mlse_branch_metric.sv",
    "rtl/mlse_acs_step.sv",
    "rtl/mlse_trellis.sv",
    "rtl/mlse_dfe.sv",
    "rtl/mlse_clock_gate.sv",
    "rtl/mlse_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.9035,
      "target_ns": 0.9035
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "mlse_top_tb",
    "files": [
      "rtl/mlse_apb_slave.sv",
      "rtl/mlse_broadcast.sv",
      "rtl/mlse_core_regs.sv",
      "rtl/mlse_mode_ctrl.sv",
      "rtl/mlse_monitor.sv",
      "rtl/mlse_passthrough.sv",
      "rtl/mlse_ref_table.sv",
      "rtl/mlse_reset_sync.sv",
      "rtl/mlse_sync2.sv",
      "rtl/mlse_top.sv",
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
    ],
    "instance": "dut.g_tile[0].u_tile"
  },
  "spec": "doc/specification.rst",
  "model": "model/mlse_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/mlse_tile/config.mk",
    "sdc": [
      "constraints/mlse_tile.func.sdc",
      "constraints/mlse_tile.shift.sdc"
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
