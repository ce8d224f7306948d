#!/bin/sh
# Build and run the tile control unit testbench
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=${TILE_CONTROL_RTL:-$root/rtl/tile_control.sv}
build=${TILE_CONTROL_BUILD:-$root/build/unit/tile_control}
time_limit=${TILE_CONTROL_TIMEOUT:-300}

# check the inputs
for tool in verilator timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "tile_control: FAIL, $tool is not installed"
    exit 2
  fi
done
if [ ! -f "$rtl" ]; then
  echo "tile_control: FAIL, $rtl is missing"
  exit 2
fi

# build
mkdir -p "$build"
rm -f "$build/tb_tile_control"
echo "tile_control: building $rtl"
if ! verilator --binary --timing -j 2 --threads 1 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --output-split-cfuncs 0 -CFLAGS -O0 --quiet \
    --top-module tb_tile_control -Mdir "$build" -o tb_tile_control \
    "$root"/models/*.v "$root"/models/cells/*.v \
    "$rtl" "$(dirname "$0")/tb_tile_control.sv" > "$build/build.log" 2>&1; then
  tail -30 "$build/build.log"
  echo "tile_control: FAIL, build failed"
  exit 2
fi

# Pass only on a clean exit with a summary line that counts no failure.
echo "tile_control: running"
timeout "$time_limit" "$build/tb_tile_control" +verilator+quiet > "$build/run.log" 2>&1
status=$?
grep -v "Verilog \$finish" "$build/run.log"
if [ $status -eq 124 ]; then
  echo "tile_control: FAIL, killed after $time_limit s"
  exit 1
fi
if [ $status -ne 0 ] || ! grep -q "^tile_control: [0-9]* passed, 0 failed\$" "$build/run.log"; then
  echo "tile_control: FAIL, exit $status"
  exit 1
fi
