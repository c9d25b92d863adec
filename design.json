{
  "top": "pwl",
  "files": ["rtl/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "pclk", "period_ns": 10, "target_ns": 10}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "presetn", "active": "low", "sync": true}],
  "bench": {
    "top": "pwl_tb",
    "files": ["tb/*.sv"],
    "inc": [],
    "data": ["tests/cases/setup_prims.hex", "tests/cases/setup_comps.hex"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=conflicts",
      "+test=range",
      "+test=release",
      "+test=order",
      "+test=fp",
      "+test=small",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=config"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/pwl_model.py",
  "macros": ["fakeram_256x128", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/pwl.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
