{
  "top": "dss_top",
  "files": [
    "rtl/dss_pkg.sv",
    "rtl/dss_sync.sv",
    "rtl/dss_reset_sync.sv",
    "rtl/dss_clock_gate.sv",
    "rtl/dss_sram_line.sv",
    "rtl/dss_sram_header.sv",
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
    "rtl/dss_tile.sv",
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
    "rtl/dss_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "dss_tb",
    "files": [
      "tb/dss_model_pkg.sv",
      "tb/dss_bench_pkg.sv",
      "tb/dss_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=fill_edges",
      "+test=arbitration",
      "+test=isolated",
      "+test=resets",
      "+test=registers",
      "+test=return_bus",
      "+test=test_mode"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "tb/dss_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "dss_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/dss_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
