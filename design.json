{
  "top": "pwl",
  "files": [
    "rtl/pwl.sv",
    "rtl/pwl_allocator.sv",
    "rtl/pwl_apb_regs.sv",
    "rtl/pwl_attr_store.sv",
    "rtl/pwl_cdc_handshake.sv",
    "rtl/pwl_clock_gate.sv",
    "rtl/pwl_core_regs.sv",
    "rtl/pwl_export_pipe.sv",
    "rtl/pwl_fp_dot2.sv",
    "rtl/pwl_fp_lzc.sv",
    "rtl/pwl_fp_mul.sv",
    "rtl/pwl_fp_sub.sv",
    "rtl/pwl_intake.sv",
    "rtl/pwl_launch.sv",
    "rtl/pwl_order_table.sv",
    "rtl/pwl_packer.sv",
    "rtl/pwl_quad_buffer.sv",
    "rtl/pwl_read_xbar.sv",
    "rtl/pwl_reset_sync.sv",
    "rtl/pwl_setup.sv",
    "rtl/pwl_sram_attr.sv",
    "rtl/pwl_sram_qbuf.sv",
    "rtl/pwl_sync.sv",
    "rtl/pwl_warp_table.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "pclk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "pwl_tb",
    "files": [
      "tb/pwl_tb.sv",
      "tb/pwl_tb_export.sv",
      "tb/pwl_tb_ports.sv",
      "tb/pwl_tb_launch.sv",
      "tb/pwl_tb_read_timing.sv",
      "tb/pwl_tb_setup_lane.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/setup_prims.hex",
      "tests/cases/setup_comps.hex"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=conflicts",
      "+test=range",
      "+test=release",
      "+test=order +seed=2",
      "+test=fp",
      "+test=small",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both +seed=5",
      "+test=config"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/pwl_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/pwl.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
