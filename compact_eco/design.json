{
  "top": "stonewall_epe",
  "files": [
    "build/compact_eco/src/rtl/synchronizer.sv",
    "build/compact_eco/src/rtl/clock_gate.sv",
    "build/compact_eco/src/rtl/macro_clock_gate.sv",
    "build/compact_eco/src/rtl/macro_read_check.sv",
    "build/compact_eco/src/rtl/sram_256x64.sv",
    "build/compact_eco/src/rtl/regfile_128x64.sv",
    "build/compact_eco/src/rtl/regfile_64x64.sv",
    "build/compact_eco/src/rtl/regfile_32x46.sv",
    "build/compact_eco/src/rtl/skid_buffer.sv",
    "build/compact_eco/src/rtl/axil_registers.sv",
    "build/compact_eco/src/rtl/chamfer_feeder.sv",
    "build/compact_eco/src/rtl/chamfer_lane.sv",
    "build/compact_eco/src/rtl/classifier.sv",
    "build/compact_eco/src/rtl/contour_queue.sv",
    "build/compact_eco/src/rtl/core_status.sv",
    "build/compact_eco/src/rtl/distance_buffer.sv",
    "build/compact_eco/src/rtl/distance_transform.sv",
    "build/compact_eco/src/rtl/edge_count_table.sv",
    "build/compact_eco/src/rtl/edge_extractor.sv",
    "build/compact_eco/src/rtl/edge_mark_word.sv",
    "build/compact_eco/src/rtl/epe_interpolator.sv",
    "build/compact_eco/src/rtl/epe_multiplier.sv",
    "build/compact_eco/src/rtl/epe_unit.sv",
    "build/compact_eco/src/rtl/queue_writer.sv",
    "build/compact_eco/src/rtl/raster_divider.sv",
    "build/compact_eco/src/rtl/raster_edge_step.sv",
    "build/compact_eco/src/rtl/raster_setup.sv",
    "build/compact_eco/src/rtl/rasterizer.sv",
    "build/compact_eco/src/rtl/reset_select.sv",
    "build/compact_eco/src/rtl/reset_control.sv",
    "build/compact_eco/src/rtl/result_output.sv",
    "build/compact_eco/src/rtl/seed_buffer.sv",
    "build/compact_eco/src/rtl/sobel_gradient.sv",
    "build/compact_eco/src/rtl/subpixel_divider.sv",
    "build/compact_eco/src/rtl/suppression_select.sv",
    "build/compact_eco/src/rtl/tile_control.sv",
    "build/compact_eco/src/rtl/trap_fifo.sv",
    "build/compact_eco/src/rtl/trap_input.sv",
    "build/compact_eco/src/rtl/stonewall_epe.sv"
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
      "build/compact_eco/src/tb/stonewall_epe_tb.sv"
    ],
    "inc": [
      "build/compact_eco/src/tb"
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
