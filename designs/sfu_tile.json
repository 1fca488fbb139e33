{
  "top": "sfu_tile",
  "files": [
    "rtl/sfu_pkg.sv",
    "rtl/sfu_clock_gate.sv",
    "rtl/sfu_mul_compress.sv",
    "rtl/sfu_mul_layer.sv",
    "rtl/sfu_mul_reduce.sv",
    "rtl/sfu_mul_array.sv",
    "rtl/sfu_format_count.sv",
    "rtl/sfu_format.sv",
    "rtl/sfu_poly.sv",
    "rtl/sfu_lane.sv",
    "rtl/sfu_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.938,
      "target_ns": 0.938
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "sfu_tb",
    "files": [
      "rtl/sfu_pkg.sv",
      "rtl/sfu_sync.sv",
      "rtl/sfu_reset_select.sv",
      "rtl/sfu_reset_sync.sv",
      "rtl/sfu_feeder_decode.sv",
      "rtl/sfu_feeder.sv",
      "rtl/sfu_table_ram.sv",
      "rtl/sfu_issue.sv",
      "rtl/sfu_collector.sv",
      "rtl/sfu_reg_if_register.sv",
      "rtl/sfu_reg_if_core.sv",
      "rtl/sfu_reg_if.sv",
      "rtl/sfu_top.sv",
      "tb/sfu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_tile_0",
    "plusargs": [
      "+test=workload",
      "+test=classes +seed=1 +reg_ns=1.2",
      "+test=classes +seed=2 +reg_ns=1.2",
      "+test=directed +reg_ns=1.2",
      "+test=tables +seed=3",
      "+test=tables +seed=4 +reg_ns=1.2",
      "+test=resets +seed=7",
      "+test=resets +seed=8 +reg_ns=1.2",
      "+test=resets +seed=9 +reg_ns=1.2",
      "+test=resets +sweep=rst_n +seed=4 +reg_ns=1.2",
      "+test=resets +sweep=reg_rst_n +seed=6"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sfu_model.c",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sfu_tile/config.mk",
    "sdc": [
      "constraints/sfu_tile.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
