#!/bin/bash
# Build and run the classifier unit testbench
set -eo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/unit/classifier
mkdir -p "$build"
echo "classifier: building"
verilator --binary --timing -j 2 --threads 1 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  --output-split-cfuncs 0 -CFLAGS -O0 --quiet \
  --top-module tb_classifier -Mdir "$build" -o tb_classifier \
  "$root"/models/*.v "$root"/models/cells/*.v \
  "$root/rtl/classifier.sv" "$root/rtl/result_output.sv" \
  "$(dirname "$0")/tb_classifier.sv" > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }
echo "classifier: running"
"$build/tb_classifier" +verilator+seed+${SEED:-1} +verilator+quiet | grep -v "Verilog \$finish"
