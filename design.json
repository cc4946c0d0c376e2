{
  "top": "cloister_srp",
  "files": [
    "rtl/cloister_srp.sv",
    "rtl/srp_bank_gate.sv",
    "rtl/srp_clock_gate.sv",
    "rtl/srp_collect.sv",
    "rtl/srp_ingress.sv",
    "rtl/srp_lane.sv",
    "rtl/srp_operand.sv",
    "rtl/srp_power.sv",
    "rtl/srp_power_table.sv",
    "rtl/srp_regfile.sv",
    "rtl/srp_result.sv",
    "rtl/srp_sequencer.sv",
    "rtl/srp_sram_256x128.sv",
    "rtl/srp_sram_256x64.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "clk_csr",
      "period_ns": 1.778,
      "target_ns": 1.778
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_csr_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "cloister_srp_tb",
    "files": [
      "tb/srp_tb_pkg.sv",
      "tb/cloister_srp_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/*.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=cases",
      "+test=edges",
      "+test=stream_errors",
      "+test=collisions",
      "+test=review",
      "+test=registers",
      "+test=resets",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=mask"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/srp_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func_1250.sdc"
    ]
  },
  "goal": {
    "figure": "decision_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
