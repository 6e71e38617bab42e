{
  "top": "sbs_bank",
  "files": [
    "build/eco/src/rtl/sbs_pkg.sv",
    "build/eco/src/rtl/sbs_clock_gate.sv",
    "build/eco/src/rtl/sbs_sram.sv",
    "build/eco/src/rtl/sbs_bank_table.sv",
    "build/eco/src/rtl/sbs_bank_order.sv",
    "build/eco/src/rtl/sbs_bank_select.sv",
    "build/eco/src/rtl/sbs_bank_tree.sv",
    "build/eco/src/rtl/sbs_bank.sv"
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
      "build/eco/src/tb/fakeregfile_128x64.sv",
      "build/eco/src/tb/sbs_bank_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=ties",
      "+test=classes",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/src/model/sbs_model.py",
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
