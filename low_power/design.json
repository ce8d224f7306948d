{
  "top": "stonewall_epe",
  "files": [
    "build/low_power/src/rtl/synchronizer.sv",
    "build/low_power/src/rtl/clock_gate.sv",
    "build/low_power/src/rtl/macro_clock_gate.sv",
    "build/low_power/src/rtl/macro_read_check.sv",
    "build/low_power/src/rtl/sram_256x64.sv",
    "build/low_power/src/rtl/regfile_128x64.sv",
    "build/low_power/src/rtl/regfile_64x64.sv",
    "build/low_power/src/rtl/regfile_32x46.sv",
    "build/low_power/src/rtl/skid_buffer.sv",
    "build/low_power/src/rtl/axil_registers.sv",
    "build/low_power/src/rtl/chamfer_feeder.sv",
    "build/low_power/src/rtl/chamfer_lane.sv",
    "build/low_power/src/rtl/classifier.sv",
    "build/low_power/src/rtl/contour_queue.sv",
    "build/low_power/src/rtl/core_status.sv",
    "build/low_power/src/rtl/distance_buffer.sv",
    "build/low_power/src/rtl/distance_transform.sv",
    "build/low_power/src/rtl/edge_count_table.sv",
    "build/low_power/src/rtl/edge_extractor.sv",
    "build/low_power/src/rtl/edge_mark_word.sv",
    "build/low_power/src/rtl/epe_interpolator.sv",
    "build/low_power/src/rtl/epe_multiplier.sv",
    "build/low_power/src/rtl/epe_unit.sv",
    "build/low_power/src/rtl/queue_writer.sv",
    "build/low_power/src/rtl/raster_divider.sv",
    "build/low_power/src/rtl/raster_edge_step.sv",
    "build/low_power/src/rtl/raster_setup.sv",
    "build/low_power/src/rtl/rasterizer.sv",
    "build/low_power/src/rtl/reset_select.sv",
    "build/low_power/src/rtl/reset_control.sv",
    "build/low_power/src/rtl/result_output.sv",
    "build/low_power/src/rtl/seed_buffer.sv",
    "build/low_power/src/rtl/sobel_gradient.sv",
    "build/low_power/src/rtl/subpixel_divider.sv",
    "build/low_power/src/rtl/suppression_select.sv",
    "build/low_power/src/rtl/tile_control.sv",
    "build/low_power/src/rtl/trap_fifo.sv",
    "build/low_power/src/rtl/trap_input.sv",
    "build/low_power/src/rtl/stonewall_epe.sv"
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
