{
  "top": "redondo_ppe",
  "files": [
    "rtl/ppe_pkg.sv",
    "rtl/ppe_sync.sv",
    "rtl/ppe_reset_sync.sv",
    "rtl/ppe_clock_gate.sv",
    "release/1.1/ppe_bank.sv",
    "release/1.1/ppe_line_ram.sv",
    "release/1.1/ppe_ingress.sv",
    "release/1.1/ppe_table.sv",
    "release/2.2/ppe_refill.sv",
    "release/1.1/ppe_engine.sv",
    "release/1.1/ppe_delay_line.sv",
    "release/1.1/ppe_egress.sv",
    "release/2.2/ppe_control.sv",
    "rtl/ppe_ring_node.sv",
    "release/1.1/redondo_ppe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ppe_tb",
    "files": [
      "tb/ppe_model.sv",
      "tb/ppe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/limits_preload.txt"
    ],
    "seconds": 40,
    "timescale": "1ps/1ps",
    "defines": {"PPE_RULES": "11"},
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=policer",
      "+test=clear",
      "+test=clear_phase",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=init",
      "+test=malformed",
      "+test=time",
      "+test=ring",
      "+test=limits +preload=tests/cases/limits_preload.txt"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/ppe_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/redondo_ppe_func.sdc"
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
