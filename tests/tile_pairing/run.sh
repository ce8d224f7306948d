#!/usr/bin/env bash
# Build the tile pairing testbench once and run each test

set -u
cd "$(dirname "$0")/../.."

build=${TILE_PAIRING_BUILD:-build/tile_pairing}
tests=${TILE_PAIRING_TESTS:-"older_held unasked unasked_four repeated abort_cut abort_cut_early"}
time_limit=${TILE_PAIRING_TIMEOUT:-300}

for tool in verilator python3 timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "tile_pairing: FAIL, $tool is not installed"
    exit 1
  fi
done
default_rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || {
  echo "tile_pairing: FAIL, design.json has no file list"
  exit 1
}
design_files=${TILE_PAIRING_RTL:-$default_rtl}
models="models/fakeram_256x64.v models/fakeregfile_128x64.v models/fakeregfile_64x64.v models/fakeregfile_32x46.v models/cells/ICGx1_ASAP7_75t_R.v models/cells/INVx1_ASAP7_75t_R.v models/cells/AO22x1_ASAP7_75t_R.v"
for file in $design_files $models tests/cases/workload/tiles.hex; do
  if [ ! -f "$file" ]; then
    echo "tile_pairing: FAIL, $file is missing"
    exit 1
  fi
done

# build
mkdir -p "$build/logs"
echo "tile_pairing: building into $build"
start=$(date +%s)
if ! verilator --binary --timing -j 2 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
      --top-module tb_tile_pairing --Mdir "$build" -o tb_tile_pairing \
      $design_files $models tests/tile_pairing/tb_tile_pairing.sv > "$build/build.log" 2>&1; then
  tail -n 30 "$build/build.log"
  echo "tile_pairing: FAIL, build failed"
  exit 1
fi
echo "tile_pairing: built in $(( $(date +%s) - start )) s"

# Each test passes only on a clean exit with its own PASS line and no ERROR.
failed=0
for name in $tests; do
  log="$build/logs/$name.log"
  echo "tile_pairing: running $name"
  run_start=$(date +%s)
  timeout "$time_limit" "$build/tb_tile_pairing" "+test=$name" > "$log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - run_start ))
  if [ $status -eq 0 ] && [ "$(grep -c "^PASS $name\$" "$log")" = 1 ] && ! grep -q '^ERROR' "$log"; then
    printf 'PASS  %-16s %4d s\n' "$name" "$seconds"
  else
    failed=$((failed + 1))
    [ $status -eq 124 ] && echo "      killed after $time_limit s"
    printf 'FAIL  %-16s %4d s, exit %d, log %s\n' "$name" "$seconds" "$status" "$log"
    grep -m 8 -E '^(ERROR|    )' "$log" | sed 's/^/      /'
  fi
done
if [ $failed -eq 0 ]; then
  echo "tile_pairing: all tests passed"
else
  echo "tile_pairing: $failed test(s) failed"
fi
[ $failed -eq 0 ]
