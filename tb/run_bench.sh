#!/usr/bin/env bash
# Build the top-level testbench once and run every entry

set -u
cd "$(dirname "$0")/.."

# run list, as design.json's bench plusargs
runs=(
  "+test=workload"
  "+test=cases_a"
  "+test=cases_b"
  "+test=backpressure +seed=1"
  "+test=stress +seed=2"
  "+test=registers"
  "+test=core_reset +seed=1"
  "+test=core_reset +seed=2"
  "+test=mask_reset +seed=1"
  "+test=mask_reset +seed=2"
  "+test=axil_reset"
  "+test=phases"
)

if [ "${1:-}" = "--list" ]; then
  printf '%s\n' "${runs[@]}"
  exit 0
fi

# design sources and the first clock's period from design.json
build=${BENCH_BUILD:-build/bench}
design_files=${BENCH_DESIGN_FILES:-$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')}

# behavioural models of the macros and of the clock-gate cell
models="models/fakeram_256x64.v models/fakeregfile_128x64.v models/fakeregfile_64x64.v models/fakeregfile_32x46.v models/cells/ICGx1_ASAP7_75t_R.v models/cells/INVx1_ASAP7_75t_R.v models/cells/AO22x1_ASAP7_75t_R.v"
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])' 2>/dev/null || echo 0.909)

echo "run list:"
printf '  %s\n' "${runs[@]}"

# build
mkdir -p "$build/logs"
echo "building into $build"
start=$(date +%s)
if ! verilator --binary --timing -j ${BENCH_JOBS:-2} --threads 1 -Wno-fatal -Wno-lint -Wno-style \
      --top-module stonewall_epe_tb -Itb --Mdir "$build" -o bench \
      $design_files $models tb/stonewall_epe_tb.sv > "$build/build.log" 2>&1; then
  tail -n 30 "$build/build.log"
  echo "build failed"
  exit 1
fi
echo "built in $(( $(date +%s) - start )) s"

# run each entry from the project root
passed=0
failed=0
total_start=$(date +%s.%N)
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$build/logs/$name.log"
  run_start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/bench" $run "+period_ns=$period" > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $run_start" | bc)
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    passed=$((passed + 1))
    printf 'PASS  %-28s %6.1f s\n' "$name" "$seconds"
  else
    failed=$((failed + 1))
    printf 'FAIL  %-28s %6.1f s\n' "$name" "$seconds"
    grep -m 3 -A 2 '^ERROR' "$log" | sed 's/^/      /'
  fi
  grep '^FIGURE' "$log" | sed 's/^/      /'
done
printf 'total run time %.1f s\n' "$(echo "$(date +%s.%N) - $total_start" | bc)"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
