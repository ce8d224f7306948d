#!/bin/bash
# Build and run the tile control unit testbench
set -eo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/unit/tile_control
mkdir -p "$build"
echo "tile_control: building"
verilator --binary --timing -j 2 --threads 1 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  --output-split-cfuncs 0 -CFLAGS -O0 --quiet \
  --top-module tb_tile_control -Mdir "$build" -o tb_tile_control \
  "$root"/models/*.v "$root"/models/cells/*.v \
  "$root/rtl/tile_control.sv" \
  "$(dirname "$0")/tb_tile_control.sv" > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }
echo "tile_control: running"
"$build/tb_tile_control" +verilator+quiet | grep -v "Verilog \$finish"
