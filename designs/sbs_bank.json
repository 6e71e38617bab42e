{
  "top": "sbs_bank",
  "files": [
    "rtl/sbs_pkg.sv",
    "rtl/sbs_clock_gate.sv",
    "rtl/sbs_sram.sv",
    "rtl/sbs_bank_table.sv",
    "rtl/sbs_bank_order.sv",
    "rtl/sbs_bank_select.sv",
    "rtl/sbs_bank_tree.sv",
    "rtl/sbs_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "sbs_bank_tb",
    "files": [
      "tb/fakeregfile_128x64.sv",
      "tb/sbs_bank_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=ties",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/sbs_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/synth.mk",
    "sdc": [
      "constraints/sbs_bank_func.sdc"
    ]
  },
  "goal": {
    "figure": "period_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A High Speed VLSI Architecture for Scaleable ATM Switches, sections 3 and 4"
    ]
  }
}
