{
  "top": "dss_tile",
  "files": [
    "rtl/dss_pkg.sv",
    "rtl/dss_clock_gate.sv",
    "rtl/dss_lane_unorm.sv",
    "rtl/dss_lane_weights.sv",
    "rtl/dss_lane_taps.sv",
    "rtl/dss_lane_compare.sv",
    "rtl/dss_lane_sum.sv",
    "rtl/dss_lane_pack.sv",
    "rtl/dss_row_funnel.sv",
    "rtl/dss_row_unpack.sv",
    "rtl/dss_row_sums.sv",
    "rtl/dss_row_pixels.sv",
    "rtl/dss_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "dss_tb",
    "files": [
      "rtl/dss_sync.sv",
      "rtl/dss_reset_sync.sv",
      "rtl/dss_sram_line.sv",
      "rtl/dss_sram_header.sv",
      "rtl/dss_fill_header.sv",
      "rtl/dss_fill_decode.sv",
      "rtl/dss_row_prefix.sv",
      "rtl/dss_fill_finish.sv",
      "rtl/dss_fill_engine.sv",
      "rtl/dss_line_bus.sv",
      "rtl/dss_request.sv",
      "rtl/dss_result.sv",
      "rtl/dss_revision.sv",
      "rtl/dss_regs_ahb.sv",
      "rtl/dss_regs_control_link.sv",
      "rtl/dss_regs_status_link.sv",
      "rtl/dss_regs.sv",
      "rtl/dss_return_group.sv",
      "rtl/dss_return_bus.sv",
      "rtl/dss_top.sv",
      "tb/dss_model_pkg.sv",
      "tb/dss_bench_pkg.sv",
      "tb/dss_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_tile_0",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=fill_edges",
      "+test=arbitration",
      "+test=isolated",
      "+test=resets",
      "+test=registers",
      "+test=return_bus"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "tb/dss_model_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/dss_tile.func.sdc"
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
