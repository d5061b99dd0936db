{
  "top": "mtr",
  "files": [
    "rtl/mtr_pkg.sv",
    "rtl/mtr_clock_gate.sv",
    "rtl/mtr_sram_1r1w.sv",
    "rtl/mtr_hazard.sv",
    "rtl/mtr_refill.sv",
    "rtl/mtr_update.sv",
    "rtl/mtr_slot.sv",
    "rtl/mtr_lane.sv",
    "rtl/mtr_access.sv",
    "rtl/mtr_axi_slave.sv",
    "rtl/mtr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "axi_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "mtr_tb",
    "files": [
      "model/mtr_model.sv",
      "tb/mtr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=hazard",
      "+test=axi",
      "+test=wrap",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=cfg_collide",
      "+test=scan_exit",
      "+test=exempt",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/mtr_model.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "derivative/l4_lp/settings.tcl",
    "sdc": [
      "constraints/mtr_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_updates_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "RFC 2698, A Two Rate Three Color Marker"
    ]
  }
}
