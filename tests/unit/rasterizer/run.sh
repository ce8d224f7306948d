#!/bin/sh
# Rasterizer unit test
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/unit/rasterizer
mkdir -p "$build"
echo "rasterizer: building"
verilator --binary --timing -j 2 --threads 1 -Wno-fatal -Wno-lint -Wno-style -MAKEFLAGS OPT_FAST=-O1 \
  --top-module tb_rasterizer --Mdir "$build" -o tb_rasterizer \
  "$root"/models/*.v "$root"/models/cells/*.v \
  "$root"/rtl/rasterizer.sv "$root"/rtl/raster_setup.sv "$root"/rtl/raster_divider.sv \
  "$root"/rtl/raster_edge_step.sv "$root"/rtl/edge_mark_word.sv "$root"/rtl/edge_count_table.sv \
  "$root"/rtl/seed_buffer.sv "$root"/rtl/sram_256x64.sv \
  "$root"/tests/unit/rasterizer/tb_rasterizer.sv > "$build/build.log" 2>&1 || { cat "$build/build.log"; exit 1; }
echo "rasterizer: running"
"$build"/tb_rasterizer "$@"
