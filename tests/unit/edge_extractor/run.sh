#!/bin/sh
# Build and run the edge extractor unit testbench
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/unit/edge_extractor
seed=${SEED:-1}
mkdir -p "$build"

echo "edge_extractor: building in $build"
verilator --binary --timing -j 2 --unroll-count 8 -CFLAGS -O1 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_edge_extractor --Mdir "$build" -o tb_edge_extractor \
  "$root/tests/unit/edge_extractor/tb_edge_extractor.sv" \
  "$root/rtl/edge_extractor.sv" "$root/rtl/contour_queue.sv" "$root/rtl/queue_writer.sv" \
  "$root/rtl/sobel_gradient.sv" "$root/rtl/suppression_select.sv" "$root/rtl/subpixel_divider.sv" \
  "$root/rtl/skid_buffer.sv" "$root/rtl/clock_gate.sv" \
  "$root/rtl/regfile_64x64.sv" "$root/rtl/regfile_128x64.sv" \
  "$root"/models/*.v "$root"/models/cells/*.v > "$build/build.log" 2>&1 || { cat "$build/build.log"; exit 1; }

echo "edge_extractor: running with seed $seed"
"$build/tb_edge_extractor" +verilator+seed+"$seed"
