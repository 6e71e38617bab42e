{
  "top": "sbs",
  "files": [
    "build/eco/src/rtl/sbs_pkg.sv",
    "build/eco/src/rtl/sbs_clock_gate.sv",
    "build/eco/src/rtl/sbs_sync.sv",
    "build/eco/src/rtl/sbs_reset_sync.sv",
    "build/eco/src/rtl/sbs_sram.sv",
    "build/eco/src/rtl/sbs_bank_table.sv",
    "build/eco/src/rtl/sbs_bank_order.sv",
    "build/eco/src/rtl/sbs_bank_select.sv",
    "build/eco/src/rtl/sbs_bank_tree.sv",
    "build/eco/src/rtl/sbs_bank.sv",
    "build/eco/src/rtl/sbs_core_reset.sv",
    "build/eco/src/rtl/sbs_ingress.sv",
    "build/eco/src/rtl/sbs_route_table.sv",
    "build/eco/src/rtl/sbs_dispatch.sv",
    "build/eco/src/rtl/sbs_free_map.sv",
    "build/eco/src/rtl/sbs_write_rotator.sv",
    "build/eco/src/rtl/sbs_merge.sv",
    "build/eco/src/rtl/sbs_scheduler.sv",
    "build/eco/src/rtl/sbs_read_rotator.sv",
    "build/eco/src/rtl/sbs_output_rotator.sv",
    "build/eco/src/rtl/sbs_apb_slave.sv",
    "build/eco/src/rtl/sbs_core_registers.sv",
    "build/eco/src/rtl/sbs.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.941, "target_ns": 0.941},
    {"port": "apb_clk", "period_ns": 10, "target_ns": 10}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "apb_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "sbs_tb",
    "files": ["build/eco/src/tb/fakeregfile_128x64.sv", "build/eco/src/tb/sbs_tb.sv"],
    "inc": [],
    "data": ["build/eco/src/tests/cases"],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=hotspot",
      "+test=stop",
      "+test=route",
      "+test=framing",
      "+test=wrap",
      "+test=classes",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/src/model/sbs_model.py",
  "macros": ["sbs_bank", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {
    "config": "flow/synth.mk",
    "sdc": ["constraints/sbs_func.sdc"]
  },
  "goal": {"figure": "period_ns", "claimed": null},
  "lineage": {"kind": "own", "documents": ["A High Speed VLSI Architecture for Scaleable ATM Switches, sections 3 and 4"]}
}
