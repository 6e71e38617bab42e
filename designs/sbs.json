{
  "top": "sbs",
  "files": [
    "rtl/sbs_pkg.sv",
    "rtl/sbs_clock_gate.sv",
    "rtl/sbs_sync.sv",
    "rtl/sbs_reset_sync.sv",
    "rtl/sbs_sram.sv",
    "rtl/sbs_bank_table.sv",
    "rtl/sbs_bank_order.sv",
    "rtl/sbs_bank_select.sv",
    "rtl/sbs_bank_tree.sv",
    "rtl/sbs_bank.sv",
    "rtl/sbs_core_reset.sv",
    "rtl/sbs_ingress.sv",
    "rtl/sbs_route_table.sv",
    "rtl/sbs_dispatch.sv",
    "rtl/sbs_free_map.sv",
    "rtl/sbs_write_rotator.sv",
    "rtl/sbs_merge.sv",
    "rtl/sbs_scheduler.sv",
    "rtl/sbs_read_rotator.sv",
    "rtl/sbs_output_rotator.sv",
    "rtl/sbs_apb_slave.sv",
    "rtl/sbs_core_registers.sv",
    "rtl/sbs.sv"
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
    "files": ["tb/fakeregfile_128x64.sv", "tb/sbs_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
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
      "+test=core_reset",
      "+test=apb_reset",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/sbs_model.py",
  "macros": ["sbs_bank", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {
    "config": "flow/synth.mk",
    "sdc": ["constraints/sbs_func.sdc"]
  },
  "goal": {"figure": "period_ns", "claimed": null},
  "lineage": {"kind": "own", "documents": ["A High Speed VLSI Architecture for Scaleable ATM Switches, sections 3 and 4"]}
}
