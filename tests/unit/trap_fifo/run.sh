#!/bin/sh
# Trapezoid input and FIFO unit test
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/trap_fifo

# build once with the RTL synchronizer and once with random resolution
build_run () {
  name=$1
  synchronizer=$2
  shift 2
  build=$root/build/unit/trap_fifo/$name
  mkdir -p "$build"
  echo "trap_fifo: building with $name synchronizers"
  verilator --binary --timing -j 2 --threads 1 -Wno-fatal -Wno-lint -Wno-style -MAKEFLAGS OPT_FAST=-O1 \
    --top-module tb_trap_fifo --Mdir "$build" -o tb_trap_fifo \
    "$root"/models/*.v "$root"/models/cells/*.v \
    "$root"/rtl/trap_input.sv "$root"/rtl/skid_buffer.sv "$root"/rtl/trap_fifo.sv \
    "$synchronizer" "$root"/rtl/regfile_32x46.sv \
    "$here"/tb_trap_fifo.sv > "$build/build.log" 2>&1 || { cat "$build/build.log"; exit 1; }
  echo "trap_fifo: running with $name synchronizers"
  "$build"/tb_trap_fifo "$@"
}

build_run rtl "$root"/rtl/synchronizer.sv "$@"
build_run metastable "$here"/synchronizer_model.sv "$@"
