{
  "top": "stonewall_epe",
  "files": [
    "rtl/synchronizer.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x64.sv",
    "rtl/regfile_128x64.sv",
    "rtl/regfile_64x64.sv",
    "rtl/regfile_32x46.sv",
    "rtl/skid_buffer.sv",
    "rtl/axil_registers.sv",
    "rtl/chamfer_feeder.sv",
    "rtl/chamfer_lane.sv",
    "rtl/classifier.sv",
    "rtl/contour_queue.sv",
    "rtl/core_status.sv",
    "rtl/distance_buffer.sv",
    "rtl/distance_transform.sv",
    "rtl/edge_count_table.sv",
    "rtl/edge_extractor.sv",
    "rtl/edge_mark_word.sv",
    "rtl/epe_interpolator.sv",
    "rtl/epe_multiplier.sv",
    "rtl/epe_unit.sv",
    "rtl/queue_writer.sv",
    "rtl/raster_divider.sv",
    "rtl/raster_edge_step.sv",
    "rtl/raster_setup.sv",
    "rtl/rasterizer.sv",
    "rtl/reset_select.sv",
    "rtl/reset_control.sv",
    "rtl/result_output.sv",
    "rtl/seed_buffer.sv",
    "rtl/sobel_gradient.sv",
    "rtl/subpixel_divider.sv",
    "rtl/suppression_select.sv",
    "rtl/tile_control.sv",
    "rtl/trap_fifo.sv",
    "rtl/trap_input.sv",
    "rtl/stonewall_epe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "axil_clk",
      "period_ns": 1.818,
      "target_ns": 1.818
    },
    {
      "port": "mask_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axil_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "mask_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "stonewall_epe_tb",
    "files": [
      "tb/stonewall_epe_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=cases_a",
      "+test=cases_b",
      "+test=backpressure +seed=1",
      "+test=stress +seed=2",
      "+test=registers",
      "+test=core_reset +seed=1",
      "+test=core_reset +seed=2",
      "+test=mask_reset +seed=1",
      "+test=mask_reset +seed=2",
      "+test=axil_reset",
      "+test=phases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/epe_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tile_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
