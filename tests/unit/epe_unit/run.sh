#!/bin/sh
# Build and run the EPE unit testbench
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/unit/epe_unit
seed=${1:-1}
mkdir -p "$build"

echo "epe_unit: building"
verilator --binary --timing -j 2 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_epe_unit --Mdir "$build" -o tb_epe_unit \
  "$root"/models/*.v "$root"/models/cells/*.v \
  "$root"/rtl/clock_gate.sv \
  "$root"/rtl/epe_multiplier.sv \
  "$root"/rtl/epe_interpolator.sv \
  "$root"/rtl/epe_unit.sv \
  "$root"/tests/unit/epe_unit/tb_epe_unit.sv > "$build/build.log" 2>&1 || {
  cat "$build/build.log"
  echo "epe_unit: build failed"
  exit 1
}

echo "epe_unit: running with seed $seed"
"$build/tb_epe_unit" +seed="$seed"
