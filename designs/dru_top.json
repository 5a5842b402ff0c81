{
  "top": "dru_top",
  "files": [
    "rtl/dru_pkg.sv",
    "rtl/dru_bf16_fix.sv",
    "rtl/dru_clock_gate.sv",
    "rtl/dru_frontend.sv",
    "rtl/dru_frontend_coef.sv",
    "rtl/dru_frontend_exp.sv",
    "rtl/dru_frontend_issue.sv",
    "rtl/dru_frontend_map.sv",
    "rtl/dru_frontend_slots.sv",
    "rtl/dru_frontend_softmax.sv",
    "rtl/dru_reset_sync.sv",
    "rtl/dru_ring_node.sv",
    "rtl/dru_ring_regs.sv",
    "rtl/dru_skid.sv",
    "rtl/dru_slice.sv",
    "rtl/dru_slice_banks.sv",
    "rtl/dru_slice_compress.sv",
    "rtl/dru_slice_datapath.sv",
    "rtl/dru_slice_divider.sv",
    "rtl/dru_slice_fill.sv",
    "rtl/dru_slice_scale.sv",
    "rtl/dru_slice_schedule.sv",
    "rtl/dru_sram_256x32.sv",
    "rtl/dru_sync.sv",
    "rtl/dru_top.sv",
    "rtl/dru_top_coef_bus.sv",
    "rtl/dru_top_fill_router.sv",
    "rtl/dru_top_query_in.sv",
    "rtl/dru_top_resets.sv",
    "rtl/dru_top_result_merge.sv",
    "rtl/dru_top_status.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dru_tb",
    "files": [
      "tb/models/fakeram7_256x32.sv",
      "tb/dru_model_pkg.sv",
      "tb/dru_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=directed",
      "+test=random +seed=1",
      "+test=peak",
      "+test=sustained",
      "+test=window",
      "+test=tlast",
      "+test=clamp",
      "+test=config",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_both",
      "+test=ordering"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "tb/dru_model_pkg.sv",
  "macros": [
    "fakeram7_256x32",
    "dru_slice",
    "dru_frontend"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dru_top/config.mk",
    "sdc": [
      "constraints/dru_top.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
