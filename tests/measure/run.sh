#!/usr/bin/env bash
# Tile time and pairing measurements

set -u
cd "$(dirname "$0")/../.."

usage="usage: tests/measure/run.sh [tile_time] [mask_clk] [mask_cycles] [holds]"
sweeps=()
for argument in "$@"; do
  case "$argument" in
    tile_time|mask_clk|mask_cycles|holds) sweeps+=("$argument") ;;
    *) echo "$usage"; exit 2 ;;
  esac
done
if [ ${#sweeps[@]} -eq 0 ]; then
  sweeps=(tile_time mask_clk mask_cycles holds)
fi

build=${MEASURE_BUILD:-build/measure}
run_seconds=${MEASURE_RUN_SECONDS:-300}
jobs=${MEASURE_JOBS:-2}
for tool in verilator python3 timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "measure: FAIL, $tool is not installed"
    exit 1
  fi
done

# generate the tiles of the chosen sweeps
echo "measure: sweeps ${sweeps[*]}, into $build"
rm -rf "$build/data" "$build/logs"
mkdir -p "$build/data" "$build/logs"
if ! python3 tests/measure/make_tiles.py --out "$build/data" --sweep "${sweeps[@]}" > "$build/make_tiles.log" 2>&1; then
  tail -n 20 "$build/make_tiles.log"
  echo "measure: FAIL, tile generation"
  exit 1
fi
echo "measure: $(grep -vc '^#' "$build/data/runs.txt") runs generated"

# Build once, from the working tree or from the tree in MEASURE_SOURCE
# (for example a git archive of a commit), which must hold design.json,
# rtl/ and models/.
source=${MEASURE_SOURCE:-.}
design_files=$(python3 -c 'import json, sys; print(" ".join(sys.argv[1] + "/" + f for f in json.load(open(sys.argv[1] + "/design.json"))["files"]))' "$source") || {
  echo "measure: FAIL, $source/design.json has no file list"
  exit 1
}
models=""
for model in fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46 cells/ICGx1_ASAP7_75t_R cells/INVx1_ASAP7_75t_R cells/AO22x1_ASAP7_75t_R; do
  models="$models $source/models/$model.v"
done
for file in $design_files $models; do
  if [ ! -f "$file" ]; then
    echo "measure: FAIL, $file is missing"
    exit 1
  fi
done
echo "measure: building the design in $source"
start=$(date +%s)
# shellcheck disable=SC2086
if ! verilator --binary --timing -j 2 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
      --top-module measure_tb --Mdir "$build/obj" -o measure \
      $design_files $models tests/measure/measure_tb.sv > "$build/build.log" 2>&1; then
  tail -n 30 "$build/build.log"
  echo "measure: FAIL, build"
  exit 1
fi
echo "measure: built in $(( $(date +%s) - start )) s"

# run one entry of runs.txt, print its line and keep its status
run_one() {
  local name=$1
  shift
  local log="$build/logs/$name.log"
  local begin status
  begin=$(date +%s)
  timeout "$run_seconds" "$build/obj/measure" "+data=$build/data/$name" "$@" > "$log" 2>&1
  status=$?
  if [ $status -ne 0 ]; then
    echo "FAIL  $name: exit status $status after $(( $(date +%s) - begin )) s$([ $status -eq 124 ] && echo ', time-out')"
    grep -m 2 'MEASURE FAIL' "$log" | sed 's/^/      /'
  else
    python3 tests/measure/summarize.py --data "$build/data" --logs "$build/logs" --line "$name"
    status=$?
  fi
  echo "$status" > "$build/logs/$name.status"
}

# at most $jobs runs at a time, one line each as they end
total_start=$(date +%s)
names=()
while read -r sweep name plusargs; do
  case "$sweep" in \#*|"") continue ;; esac
  names+=("$name")
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  # shellcheck disable=SC2086
  run_one "$name" $plusargs &
done < "$build/data/runs.txt"
wait
echo "measure: ${#names[@]} runs finished in $(( $(date +%s) - total_start )) s"

failed=0
for name in "${names[@]}"; do
  if [ "$(cat "$build/logs/$name.status" 2>/dev/null)" != 0 ]; then
    failed=$((failed + 1))
  fi
done

# tables of every sweep run
python3 tests/measure/summarize.py --data "$build/data" --logs "$build/logs" --sweep "${sweeps[@]}" \
  | tee "$build/summary.txt"
summary_status=${PIPESTATUS[0]}
if [ "$failed" -ne 0 ] || [ "$summary_status" -ne 0 ]; then
  echo "measure: FAIL, $failed run(s) failed, summary status $summary_status"
  exit 1
fi
echo "measure: PASS"
