{
  "top": "jasper_rop",
  "files": [
    "rtl/jasper_rop.sv",
    "rtl/rop_clock_gate.sv",
    "rtl/rop_evict_queue.sv",
    "rtl/rop_l2_arb.sv",
    "rtl/rop_quad_dist.sv",
    "rtl/rop_regs.sv",
    "rtl/rop_reset_sync.sv",
    "rtl/rop_slice.sv",
    "rtl/rop_sram_256x128.sv",
    "rtl/rop_sram_256x64.sv",
    "rtl/rop_sync.sv",
    "rtl/rop_tile_status.sv",
    "rtl/rop_write_track.sv",
    "rtl/slice_color.sv",
    "rtl/slice_color_channel.sv",
    "rtl/slice_color_recompress.sv",
    "rtl/slice_coverage.sv",
    "rtl/slice_depth.sv",
    "rtl/slice_dispatch.sv",
    "rtl/slice_fp16_add_align.sv",
    "rtl/slice_fp16_add_normalize.sv",
    "rtl/slice_fp16_add_round.sv",
    "rtl/slice_fp16_canonical.sv",
    "rtl/slice_fp16_mul_product.sv",
    "rtl/slice_fp16_mul_round.sv",
    "rtl/slice_fp16_one_minus.sv",
    "rtl/slice_fp16_prefix_add.sv",
    "rtl/slice_hazard.sv",
    "rtl/slice_input.sv",
    "rtl/slice_issue.sv",
    "rtl/slice_loop.sv",
    "rtl/slice_pointers.sv",
    "rtl/slice_queue.sv",
    "rtl/slice_tags.sv"
  ],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "clk_reg",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "jasper_rop_tb",
    "files": [
      "tb/rop_l2_model.sv",
      "tb/jasper_rop_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=random_modes",
      "+test=stencil_alpha",
      "+test=expand",
      "+test=status",
      "+test=clear",
      "+test=refill",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=reset_sweep",
      "+test=workload",
      "+test=resident",
      "+test=evict"
    ]
  },
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "rop_slice"
  ],
  "flow": {
    "config": "flow/top.mk",
    "sdc": [
      "constraints/jasper_rop.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_quad_rate",
    "claimed": null
  },
  "inc": [],
  "spec": "doc/specification.rst",
  "model": "model/rop_model.py",
  "platform": "asap7",
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
