#!/bin/sh
# Build and run the distance transform unit testbench at 4 and 8 lanes
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
status=0

for lanes in ${LANES_LIST:-4 8}; do
  build=$root/build/unit/distance_transform/lanes$lanes
  mkdir -p "$build"
  echo "distance_transform: building with LANES = $lanes"
  verilator --binary --timing -j 2 --threads 1 -Wno-fatal -Wno-lint -Wno-style -CFLAGS -O0 \
    --top-module tb_distance_transform -GLANES=$lanes --Mdir "$build" -o tb_distance_transform \
    "$root"/models/*.v "$root"/models/cells/*.v \
    "$root"/rtl/clock_gate.sv \
    "$root"/rtl/sram_256x64.sv \
    "$root"/rtl/chamfer_feeder.sv \
    "$root"/rtl/chamfer_lane.sv \
    "$root"/rtl/distance_transform.sv \
    "$root"/rtl/distance_buffer.sv \
    "$root"/tests/unit/distance_transform/tb_distance_transform.sv > "$build/build.log" 2>&1 || {
    cat "$build/build.log"
    echo "distance_transform: build failed"
    exit 1
  }
  echo "distance_transform: running with LANES = $lanes"
  "$build/tb_distance_transform" || status=1
done

exit $status
