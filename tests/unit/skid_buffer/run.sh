#!/bin/sh
# Build and run the skid buffer unit test
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/unit/skid_buffer
mkdir -p "$out"
verilator --binary --timing -j 2 -Wno-fatal --top tb_skid_buffer -Mdir "$out" \
  "$root/rtl/skid_buffer.sv" "$root/tests/unit/skid_buffer/tb_skid_buffer.sv" >"$out/build.log"
"$out/Vtb_skid_buffer"
